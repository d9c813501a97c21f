signoff-11: the eleventh full pass, on the layout of run eco-15
================================================================

``make signoff`` ran with 8 flow threads and 8 sign-off cores in a copy of
the tree of commit ``5720587`` outside the checkout. The database of run
``eco-15`` sat in the build folder under the ECO stage's content key, so the
flow step ran only the finish stage and the GDS. From that copy the command
found no locked limits beside the tree, so its ``lock`` check was not
applicable in this run, and the run is not the one whose figures the README
gives. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   16 of 28 items passed
   OPEN  slack        53 of 54 items passed
   OPEN  clocks       23 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 24 passed; open: antenna, slack, clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10
     - signoff-11
   * - LVS, DRC, router violations
     - clean
     - clean
   * - Antenna nets
     - 136
     - 124
   * - func setup at ss_100C_1v60
     - -0.024 ns, 1 endpoint
     - -0.068 ns, 1 endpoint, the same
   * - Hold at tt / ff, all three modes
     - pass
     - pass, +0.155 ns / +0.088 ns
   * - Slew misses at ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - 470 / 130 / 52, worst 3.30 ns
     - 154 / 85 / 47, worst 3.58 ns at ``u_burst_ram_3``'s ``addr0[8]``
   * - Capacitance misses at ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - 9 / 4 / 0
     - 3 / 0 / 0, worst 599 fF against 586 fF at ``wire1403``
   * - Clock pins over 150 ps at tt_025C_1v80
     - 245, worst 0.25 ns
     - 269, worst 0.26 ns
   * - Port skew, func core_clk at ss / tt, test clock at ss
     - 0.89 ns / 0.52 ns, 1.89 ns
     - 0.89 ns / 0.51 ns, 1.88 ns
   * - core_clk insertion and skew at ss / ff, clock report
     - 5.94 / 2.17 ns, 1.79 / 0.61 ns
     - 5.93 / 2.17 ns, 1.80 / 0.62 ns
   * - Least SRAM read slack
     - 0.05 ns, ``u_burst_ram_4``
     - 0.06 ns, ``u_burst_ram_5``
   * - Power at tt_025C_1v80, static IR drop
     - 207.6 mW, 0.56%
     - 207.7 mW, 0.56%
   * - Cell area, wire length
     - 912,541 um2, 5,528,070 um
     - 914,966 um2, 5,518,911 um

The Gray-bus report passed at both corners (widest spread 0.844 ns, longest
bit 4.908 ns), the scan enable report passed (9.38 ns and 3.37 ns against
20 ns), and so did the shift and four-state reset simulations and every own
check's failing case. The clock report failed at ss_100C_1v60 on core_clk's
insertion and skew and at ff_n40C_1v95 on its skew.

What the run shows
------------------

Repeaters and repair on the ECO stage's own global routes take the slew
misses from 470 to 154 and the capacitance misses from 9 to 3, and 125 of the
154 slew misses are diode pins. The worst is an SRAM address net that the
global routes' parasitics showed within the limit, whose detailed route took
about 3,300 um. The rotator endpoint misses by more than before, and the
clock pins over 150 ps rise from 245 to 269, most likely since slew repair on
the global routes resized registers: 49 more clock nets than in run ``eco-14``
took new routes, because cells on them changed.

What failed or went unchecked: the four open checks, the clock report at both
corners, and the lock comparison, which the copy outside the checkout could
not make. No views were built from this run.
