signoff-6: the sixth full pass, on the layout of run eco-5
==========================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 8
sign-off cores in the working checkout that became commit ``ca17fa4``, whose
ECO stage is that of run ``eco-5`` (fresh diodes, three antenna rounds at
50%, clock leaf sizing, 0.15 ns of setup margin). The flow step ran fill and the GDS on the ``eco-5`` database. The
verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   10 of 28 items passed
   OPEN  slack        49 of 54 items passed
   OPEN  clocks       24 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-6
   * - LVS, DRC, router violations
     - clean
     - clean
   * - Antenna nets
     - 363
     - 265
   * - func setup at ss_100C_1v60
     - -0.126 ns, 4 endpoints
     - -0.171 ns, 3 endpoints (0.43 ns in all)
   * - shift and capture hold at tt / ff
     - -0.038 ns / -0.057 ns
     - -0.087 ns / -0.091 ns (up to 3 endpoints)
   * - Slew misses at ss_100C_1v60 / tt_025C_1v80
     - 362 / 116
     - 595 / 213
   * - Capacitance misses at ss_100C_1v60
     - 9 (``dout1`` of ``u_burst_ram_1``)
     - 4 (two repeaters of the buffer pool at 654 fF against 586 fF)
   * - Clock pins over 150 ps at tt_025C_1v80
     - 265, worst 0.30 ns
     - 257, worst 0.27 ns
   * - Port skew, func core_clk and test clock
     - 0.74 ns, 1.92 ns
     - 0.78 ns, 1.99 ns
   * - core_clk insertion and skew at ss / ff, clock report
     - 5.84 / 2.14 ns, 1.71 / 0.59 ns
     - 5.96 / 2.18 ns, 1.73 / 0.60 ns
   * - Power at tt_025C_1v80, static IR drop
     - 207.2 mW, 0.56%
     - 208.2 mW, 0.56%
   * - Wire length
     - 5,491,800 um
     - 5,509,078 um

Own checks: 8 of 8 passed. The Gray-bus report and the scan enable report
passed at both corners (scan enable 3.31 ns at ff_n40C_1v95). The clock
report failed at ss_100C_1v60 on core_clk, as before. Every SRAM read path
met, the least by 0.28 ns at ``u_burst_ram_5``.

What the run shows
------------------

The antenna nets fell by a quarter, and the capacitance misses to 4. The
8,009 diodes of the three rounds raise the slew count, since each diode pin
on a slow net is counted. Clock leaf sizing moved the clock-pin slew count
from 265 to 257 only, and the worst pin is now on ``axi_clk``; it did widen
the skew on the rotator's setup path, and the setup and test-mode hold
misses grew. The pass is better than ``signoff-5`` on antennas and
capacitance and worse on setup, test-mode hold and the slew count, and the
four open checks are the same. The README, the pending rows, the integration
notes, the routed picture, ``runs/signoff.csv`` and the worst-path excerpt
``runs/excerpts/signoff-6-worst-paths.txt`` come from this run.

What failed or went unchecked: the four open checks. The hand-off views
were built from this run's final database and read back in 406 s
(``make views``, 2 threads).
