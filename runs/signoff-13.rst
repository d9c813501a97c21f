signoff-13: the thirteenth full pass, on the layout of run eco-18
=================================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 8
sign-off cores in the checkout of commit ``c3763ea``. The database of run
``eco-18`` sat in the build folder under its content key, so the flow step
ran only the finish stage and the GDS. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   16 of 28 items passed
   FAIL  slack        54 of 55 items passed
           fail pending/*: nothing fails under the pending row barwon_bdm:slack: remove the row
   OPEN  clocks       23 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL barwon_bdm (not signed off): 25 passed; failed: slack; open: antenna, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every setup and hold item passes in func, shift and capture at every corner,
so the only failing item is the pending row for slack, which no longer has
anything to cover. The row was taken out of the pending list, and the slack
check alone then passed on the same layout (``signoff run --only slack``,
run ``signoff-13-slack``):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 556 s
   figures: period_ns=12 setup_slack_ns=0.065668 hold_slack_ns=0.02102

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-12``
     - ``signoff-13``
   * - Setup WNS, func, ss_100C_1v60
     - -0.068 ns (rotator of engine 0)
     - +0.066 ns (read path of ``u_burst_ram_5``)
   * - Hold WNS, func at ff_n40C_1v95, shift and capture at ff_n40C_1v95
     - +0.088 ns, +0.088 ns
     - +0.069 ns, +0.021 ns
   * - Slew and capacitance misses at ss_100C_1v60
     - 154 and 3, worst 3.58 ns
     - 133 and 2, worst 2.40 ns
   * - Slew misses at tt_025C_1v80 and ff_n40C_1v95
     - 85, 47
     - 66, 17
   * - Antenna nets
     - 124
     - 117
   * - Clock pins over 150 ps at tt_025C_1v80, port skew core_clk, test_clk
     - 269, 0.89 ns, 1.88 ns
     - 269, 0.89 ns, 1.89 ns
   * - Power, static IR drop
     - 207.7 mW, 0.56%
     - 207.9 mW, 0.56%
   * - Cell area, wire length
     - 914,966 um2, 5,518,911 um
     - 917,032 um2, 5,521,150 um

The ECO stage's own extraction read one hold miss of 0.010 ns at
ff_n40C_1v95 (``soft_ready`` to ``soft_llr[15]``); sign-off reads func hold
at that corner at +0.069 ns. The clock report failed at ss_100C_1v60 on
core_clk's insertion and skew (5.96 ns and 1.83 ns) and at ff_n40C_1v95 on its
skew (0.63 ns against 0.6 ns). The Gray-bus report (widest spread 0.83 ns,
longest bit 4.91 ns), the scan enable report (9.03 ns and 3.27 ns), the
shift and four-state reset simulations and every own check's failing case
passed. The least SRAM read slack is 0.066 ns, at ``u_burst_ram_5``
(``runs/excerpts/signoff-13-worst-paths.txt``).

The hand-off views were built from this run's final database and read back
(``make views``, 2 threads).

What failed or went unchecked: the three open checks, the stale slack row
and the clock report at both corners.
