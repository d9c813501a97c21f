signoff-15: the fifteenth full pass, on the layout of run eco-26
=================================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 7
sign-off cores in the checkout of commit ``49bd40f``, with the database of
run ``eco-26`` in the build folder under its content key, so the flow step
ran only the finish stage and the GDS. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 1121 s
   OPEN  electrical   13 of 28 items passed, 1229 s
   PASS  slack        54 of 54 items passed, 1232 s
   OPEN  clocks       24 of 30 items passed, 1654 s
   PASS  lvs          10 of 10 items passed, 1433 s
   PASS  routing      6 of 6 items passed, 1846 s
   SIGNOFF OPEN barwon_bdm (not signed off): 26 passed; open: antenna, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-14``
     - ``signoff-15``
   * - Setup WNS, func, ss_100C_1v60
     - +0.047 ns
     - +0.060 ns (read path of ``u_burst_ram_4``)
   * - Hold WNS, func at ff_n40C_1v95, shift and capture at ff_n40C_1v95
     - +0.071 ns, +0.023 ns
     - +0.089 ns, +0.056 ns
   * - Slew misses at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - 95, 32, 16, worst 2.39 ns
     - 40, 11, 4, worst 2.90 ns
   * - Capacitance misses at ss_100C_1v60, tt_025C_1v80
     - 2, 0
     - 3, 1
   * - Antenna nets
     - 17
     - 9
   * - Clock pins over 150 ps at tt_025C_1v80, port skew core_clk at ss and tt, test_clk
     - 259, 0.88 ns and 0.52 ns, 1.88 ns
     - 254, 0.80 ns and a pass, 1.89 ns
   * - core_clk insertion and skew at ss_100C_1v60, skew at ff_n40C_1v95 (clock report)
     - 5.95 ns, 1.83 ns, 0.63 ns
     - 5.85 ns, 1.71 ns, 0.59 ns (pass)
   * - Power, static IR drop
     - 207.9 mW, 0.56%
     - 207.7 mW, 0.56%
   * - Cell area, wire length
     - 918,163 um2, 5,517,433 um
     - 904,062 um2, 5,493,038 um

The lighter antenna repair on the global routes takes the slew misses from
95 to 40 and the antenna nets from 17 to 9. The worst slew rose to 2.90 ns,
at ``u_buffer_pool/wire4524/A``, whose driver ``wire4525`` drives 591 fF
against 353 fF. The new capacitance miss at tt_025C_1v80 is the SRAM output
``dout1[16]`` of ``u_burst_ram_0`` at 27.68 fF against 27.56 fF. The core_clk
skew at ff_n40C_1v95 now passes the project's clock report, and the port
skew at tt_025C_1v80 passes the clock check.

The Gray-bus report (widest spread 0.83 ns, longest bit 4.89 ns), the scan
enable report (9.00 ns and 3.26 ns), the shift and four-state reset
simulations and every own check's failing case passed. The least SRAM read
slack is 0.060 ns, at ``u_burst_ram_4``. No hand-off views were built from
this run, since run ``eco-28`` finished during it.

What failed or went unchecked: the three open checks and the clock report at
ss_100C_1v60 (core_clk insertion and skew).
