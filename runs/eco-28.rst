eco-28: clock gate copies split ahead of the repair
====================================================

This run is the ECO stage of run ``eco-26`` with one step more (commit
``18196ff``, which main takes), on the same input, with 8 threads, in a build folder of its own. It is ``eco-27`` with
the split limited to leaves driven by clock gate copies (``sdlclkp``): on
the final database of run ``signoff-14``, 254 of the 259 register clock pins
over 150 ps at tt_025C_1v80 hang on gate copies, and the ``clkbuf`` leaves
over the threshold drive the gates' own clock pins, which the clock check
does not count. The step takes each gate copy with a clock pin over 0.23 ns
at ss_100C_1v60, bisects its registers by location until each group spans at
most 80 um, and gives each group but the nearest a copy of the gate at its
centre, with the gate's clock, enable and test enable. It runs after the
capture clock delay and before the stage's repair, so that setup and hold
repair, on extracted parasitics and again on the global routes, see the new
clock arrivals.

.. code-block:: text

   [INFO FLW-0748] Round 1: 148 clock nets with pins over 0.23 ns, 72 split so far with 157 driver copies
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   [INFO FLW-0705] repeated: setup 0.010 ns (TNS 0.00 ns, 0 endpoints), hold 0.191 ns at ss and 0.022 ns at ff (0 endpoints), 3 pins over the slew limit, 0 over capacitance
   [INFO FLW-0722] 2294 of 2651 clock nets take their old guides, with 28 old diodes
   [INFO FLW-0702] Detailed routing took 3672 s, peak memory 12.2 GB
   [INFO FLW-0751] 7 new diodes taken off clock nets and 5 kept, 11 clock nets given their guides back
   [INFO FLW-0705] after: setup 0.113 ns (TNS 0.00 ns, 0 endpoints), hold 0.160 ns at ss and 0.018 ns at ff (0 endpoints), 52 pins over the slew limit, 1 over capacitance
   [INFO FLW-0709] ECO stage took 113 min

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named, the stage's extraction
     - ``eco-26``
     - ``eco-28``
   * - Register clock pins over 150 ps at tt_025C_1v80, on the slow extraction
     - 313, worst 0.28 ns
     - 9, worst 0.24 ns, all behind ``clkbuf_16``
   * - Setup WNS and endpoints
     - +0.060 ns, 0
     - +0.113 ns, 0
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95, endpoints
     - +0.333 ns, +0.024 ns, 0
     - +0.160 ns, +0.018 ns, 0
   * - Pins over the slew limit and the capacitance limit
     - 40, 3
     - 52, 1
   * - Worst slew
     - 2.90 ns
     - 1.69 ns
   * - Antenna nets after the stage, of them clock nets
     - 9, 5
     - 4, 3
   * - Stage time
     - 127 min
     - 113 min

The 157 copies on 72 gate copies take the register clock pins over 150 ps
from 313 to 9 on this count, which reads tt_025C_1v80 cells on the slow
corner's extraction. On the same count the layout of ``eco-24`` reads 312,
where the sign-off's typical extraction read 259 (run ``signoff-14``), so
the count errs high. The 9 left hang on ``clkbuf_16`` branches of the
register trees. Hold repair on extracted parasitics inserted 37 hold
buffers at 45 endpoints against 18 at 24 without the split, and 96 more
clock nets took new global routes. The detailed routing converged in 17
iterations, and the two antenna rounds in 14 and 7.

What failed or went unchecked: the figures are the stage's own extraction's,
and the clock pin count is this run's own reading, not the sign-off's; the
test-mode hold in shift and capture is timed by the sign-off only.
