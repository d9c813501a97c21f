signoff-7: the seventh full pass, on the layout of run eco-8
============================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 8
sign-off cores in the checkout of commit ``347928a``, whose ECO stage is
that of run ``eco-8`` (test-mode hold repair on the routed database, old
guides for the clock nets, no clock leaf sizing). The flow step found every
stage done, so fill and the GDS are those that ``make gds`` made on the
``eco-8`` database just before. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   13 of 28 items passed
   OPEN  slack        53 of 54 items passed
   OPEN  clocks       24 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
     - signoff-7
   * - LVS, DRC, router violations
     - clean
     - clean
   * - Antenna nets
     - 265
     - 273
   * - func setup at ss_100C_1v60
     - -0.171 ns, 3 endpoints (0.43 ns in all)
     - -0.134 ns, 2 endpoints (0.20 ns in all)
   * - shift and capture hold at tt / ff
     - -0.087 ns / -0.091 ns
     - +0.068 ns / +0.013 ns, pass
   * - Slew misses at ss_100C_1v60 / tt_025C_1v80
     - 595 / 213
     - 501 / 279
   * - Capacitance misses at ss_100C_1v60
     - 4
     - 9, worst 625 fF against 586 fF on a buffer pool repeater
   * - Clock pins over 150 ps at tt_025C_1v80
     - 257, worst 0.27 ns
     - 262, worst 0.26 ns (``u_reset_ctrl``'s ``axi_clk`` synchronizer)
   * - Port skew, func core_clk and test clock at ss_100C_1v60
     - 0.78 ns, 1.99 ns
     - 0.80 ns, 1.87 ns
   * - core_clk insertion and skew at ss / ff, clock report
     - 5.96 / 2.18 ns, 1.73 / 0.60 ns
     - 5.91 / 2.16 ns, 1.76 / 0.61 ns
   * - axi_clk mean against core_clk's at ss / ff
     - 0.222 / 0.126 ns
     - 0.064 / 0.069 ns
   * - Power at tt_025C_1v80, static IR drop
     - 208.2 mW, 0.56%
     - 207.3 mW, 0.56% (10.0 mV)
   * - Cell area, wire length
     - 899,067 um2, 5,509,078 um
     - 896,580 um2, 5,501,618 um

Own checks: 8 of 8 passed. The Gray-bus report passed at both corners
(widest spread 0.821 ns, longest bit 4.882 ns at the slow corner) and the
scan enable report too (9.05 ns at ss_100C_1v60, 3.26 ns at
ff_n40C_1v95). The clock report failed at ss_100C_1v60 on core_clk's
insertion and skew, and now also at ff_n40C_1v95 on core_clk's skew
(0.610 ns against 0.6 ns). Every SRAM read path met, the least by 0.69 ns at
``u_burst_ram_5``.

What the run shows
------------------

Shift and capture hold pass at every corner for the first time, since the
test-mode repair now works on the routed wires. The clock trunk kept its
route, ``axi_clk``'s tree now sits 0.06 ns from ``core_clk``'s, and the
test clock's port skew fell from 1.99 ns to 1.87 ns. The setup miss is
smaller and the slew count at the slow corner fell by 94. The slack check
now fails on func setup alone, two rotator endpoints of engine 1 whose
registers hang on the two halves of ``core_clk``'s tree (the cause is in
``runs/eco-8.rst``).

Worse: 8 more antenna nets, 5 more capacitance misses, 66 more slew misses
at the typical corner and 5 more clock pins over 150 ps, and core_clk's skew
at the fast corner is 0.01 ns over its target. The README, the pending rows,
the integration notes, the routed picture, ``runs/signoff.csv`` and the
worst-path excerpt ``runs/excerpts/signoff-7-worst-paths.txt`` come from
this run.

What failed or went unchecked: the four open checks and the clock report.
The hand-off views were built from this run's final database and read back
in 434 s (``make views``, 2 threads).
