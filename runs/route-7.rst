route-7: the place-6 flow rebuilt from an empty build folder
============================================================

The build folder of runs ``place-6`` to ``signoff-4`` was gone, so this run
built the layout again from synthesis with the flow of commit ``1c68678``,
whose flow files are those of ``14aa004``. Every stage up to repair after
global routing ran on 7 threads and detailed routing on 14, the thread
counts of ``place-6`` and ``route-6``.

The rebuilt layout is close to the old one but not the same. The first
figure that differs in the logs is at global routing, so one of the stages
from the clock trees to the test-mode hold repair took a different turn.
The old logs were lost with the folder, so the stage was not found.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-6`` and ``route-6``
     - ``route-7``
   * - Setup at placement, ideal clocks
     - +0.09 ns
     - +0.09 ns
   * - Extra rounds of global routing, overflow
     - 43, 0
     - 40, 0
   * - Antenna violations at global routing, nets left
     - 1,811, 183
     - 1,809, 173
   * - Setup on global-route parasitics, before and after repair
     - -1.28 ns and +0.01 ns
     - -1.30 ns and -0.06 ns (TNS -0.06 ns)
   * - Hold after repair on global-route parasitics
     - +0.10 ns
     - +0.10 ns
   * - Detailed routing
     - 0 violations after 18 iterations
     - 0 violations after 13 iterations
   * - Antenna nets after detailed routing
     - 369
     - 367

Detailed routing went from 68,706 violations at the first iteration to
3,386, 446, 78 and 1 at the fifth, ninth, eleventh and twelfth, and to 0 at
the fourteenth, in about 45 minutes.

The clock tree stage added 1,733 clock gate copies and a trunk of three
``clkbuf_16`` over 1,056 um to the centroid of 2,750 sinks, and gave the lane
trees a mean insertion of 2.68 ns to 2.71 ns against core_clk's 4.55 ns at
ss_100C_1v60 on placement parasitics. Hold repair in shift added 144 delay
cells at the aligner's head registers. Its last report reads -0.28 ns in
shift and -0.24 ns in capture on placement parasitics, with the crossings'
extra 0.4 ns of hold uncertainty counted, where the functional bound on the
lane-to-core crossings stops the repair.

What this run did not check: timing on extracted parasitics, which the ECO
stage measures first (run ``eco-4``).
