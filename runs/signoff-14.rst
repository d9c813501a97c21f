signoff-14: the fourteenth full pass, on the layout of run eco-24
==================================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 7
sign-off cores in the checkout of commit ``19bd03e``, which brings the ECO
stage of run ``eco-24`` into main. The database of that run sat in the build
folder under its content key, so the flow step ran only the finish stage and
the GDS. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 178 s
   OPEN  electrical   16 of 28 items passed, 1044 s
   PASS  slack        54 of 54 items passed, 1046 s
   OPEN  clocks       23 of 30 items passed, 1317 s
   PASS  lvs          10 of 10 items passed, 1169 s
   PASS  routing      6 of 6 items passed, 1541 s
   SIGNOFF OPEN barwon_bdm (not signed off): 26 passed; open: antenna, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every failing item is on the pending list, so the verdict is SIGNOFF OPEN
rather than FAIL. The one antenna round after detailed routing takes the
antenna nets from 117 to 17 and the slew misses at the slow corner from 133
to 95, and every setup and hold item still passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-13``
     - ``signoff-14``
   * - Setup WNS, func, ss_100C_1v60
     - +0.066 ns (read path of ``u_burst_ram_5``)
     - +0.047 ns (read path of ``u_burst_ram_5``)
   * - Hold WNS, func at ff_n40C_1v95, shift and capture at ff_n40C_1v95
     - +0.069 ns, +0.021 ns
     - +0.071 ns, +0.023 ns
   * - Slew and capacitance misses at ss_100C_1v60
     - 133 and 2, worst 2.40 ns
     - 95 and 2, worst 2.39 ns
   * - Slew misses at tt_025C_1v80 and ff_n40C_1v95
     - 66, 17
     - 32, 16
   * - Antenna nets
     - 117
     - 17 (11 of them clock nets)
   * - Clock pins over 150 ps at tt_025C_1v80, port skew core_clk, test_clk
     - 269, 0.89 ns, 1.89 ns
     - 259, 0.88 ns, 1.88 ns
   * - Power, static IR drop
     - 207.9 mW, 0.56%
     - 207.9 mW, 0.56%
   * - Cell area, wire length
     - 917,032 um2, 5,521,150 um
     - 918,163 um2, 5,517,433 um

The 95 slew pins lie on 15 nets, read on the stage's own extraction of the
same database at the slow corner (``eco_electrical_after.rpt`` of run
``eco-24``). Twelve are nets of the buffer pool, one is the estimator's
``frequency_read_page[1]`` and one engine 1's ``page_free_page[3]``. Each has
one to three loads and up to 13 diodes, a flop or a strong buffer as its
driver, and 300 um to 760 um between its pins, so slews of 1.0 ns to
2.39 ns there mean routes far longer than that span. The fifteenth is
``clknet_4_14__leaf_core_clk_trunk_net_2_regs``, the register-tree branch
behind ``soft_out``, at 1.19 ns. Of the 17 antenna
nets, 11 are clock nets, and the round takes the diodes that it gives clock
nets off again (18 in this run). Of the six signal nets,
``u_buffer_pool/u_symbol_ram_0/net4937`` reaches a ratio of 12,967 on met3
against 4,513 at the SRAM pin ``csb1``.

The clock report failed at ss_100C_1v60 on core_clk's insertion and skew
(5.95 ns and 1.83 ns) and at ff_n40C_1v95 on its skew (0.63 ns against
0.6 ns), as in ``signoff-13``. The Gray-bus report (widest spread 0.83 ns,
longest bit 4.91 ns), the scan enable report (9.02 ns and 3.27 ns), the
shift and four-state reset simulations and every own check's failing case
passed. The least SRAM read slack is 0.047 ns, at ``u_burst_ram_5``
(``runs/excerpts/signoff-14-worst-paths.txt``).

The hand-off views were built from this run's final database and read back
(``make views``, 2 threads).

What failed or went unchecked: the three open checks and the clock report
at both corners. Which of the 15 slew nets the antenna round rerouted was not
read.
