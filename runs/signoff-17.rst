signoff-17: the layout of place-7 without the ECO stage
=======================================================

The ECO stage had not run to its end on the layout of run ``place-7`` (runs
``eco-29`` and ``eco-30``). To measure that layout's half-cycle SRAM reads
with the sign-off command and to build a hand-off that holds the Gray-bus
report, ``make signoff`` ran with ``FLOW_ECO=no``, ``SIGNOFF_RECORD=1``, 6
flow threads and 6 sign-off cores in the checkout of commit ``f955f63``. The
flow step took the finish stage and the GDS straight from the detailed
routing of ``place-7``, so the test-mode hold repair on the routed database
and the ECO stage are not in this layout. The verdict:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 142 s
   OPEN  antenna      0 of 1 items passed, 432 s
   OPEN  electrical   19 of 28 items passed, 1794 s
   FAIL  slack        53 of 54 items passed, 1797 s
   PASS  lvs          10 of 10 items passed, 2093 s
   OPEN  clocks       23 of 30 items passed, 2545 s
   PASS  drc          3 of 3 items passed, 3367 s
   SIGNOFF FAIL barwon_bdm (not signed off): 25 passed; failed: slack; open: antenna, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The SRAM reads
--------------

Every staging flop stands within 25.1 um of its ``dout1`` pin on the final
database, with no buffer between (``make check-staging``). On the sign-off's
parasitics at ss_100C_1v60 every read meets with more than 4.6 ns to spare.
The worst, ``u_burst_ram_0``, takes 0.432 ns in the macro and meets by
4.682 ns, so it would still meet with a clock-to-output of 5.11 ns, 11 times
the typical 0.464 ns (``runs/excerpts/signoff-17-worst-paths.txt``).

.. list-table::
   :header-rows: 1

   * - Macro
     - Read slack, ``signoff-16``
     - Read slack, ``signoff-17``
   * - ``u_burst_ram_0`` to ``u_burst_ram_3``
     - 3.26 ns to 4.32 ns
     - 4.682 ns, 4.865 ns, 4.840 ns, 4.730 ns
   * - ``u_burst_ram_4``
     - 0.525 ns
     - 5.011 ns
   * - ``u_burst_ram_5``
     - 0.228 ns
     - 4.834 ns
   * - ``u_symbol_ram_0``
     - 0.771 ns
     - 4.945 ns
   * - ``u_symbol_ram_1``
     - 1.446 ns
     - 4.818 ns

The other figures
-----------------

Without the ECO stage the layout keeps the misses that the stage repairs.
Setup in func at ss_100C_1v60 misses by 0.293 ns at 26 endpoints, 2.944 ns in
all, the worst from engine 1's ``issue_symbol[0]`` to its rotator's
``product_is_high[15]``. Every hold item passes in func, shift and capture,
with +0.029 ns at worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-16``
     - ``signoff-17``
   * - Setup WNS, func, ss_100C_1v60
     - +0.113 ns
     - -0.293 ns, 26 endpoints
   * - Hold WNS, worst item
     - +0.018 ns
     - +0.029 ns
   * - Slew misses at ss_100C_1v60 and tt_025C_1v80, worst
     - 52, 5, 1.69 ns
     - 307, 27, 2.18 ns
   * - Capacitance misses at ss_100C_1v60
     - 1
     - 7
   * - Antenna nets
     - 4
     - 286
   * - Register clock pins over 150 ps at tt_025C_1v80
     - 5
     - 138, worst 0.37 ns
   * - ``core_clk`` port skew, func, ss_100C_1v60
     - 0.85 ns
     - 0.96 ns
   * - ``test_clk`` port skew, shift and capture, ss_100C_1v60
     - 1.90 ns
     - 1.70 ns
   * - ``core_clk`` insertion and skew, ss / ff, clock report
     - 5.92 / 2.16 ns, 1.78 / 0.62 ns
     - 5.93 / 2.15 ns, 2.19 / 0.74 ns
   * - Total power, IR drop
     - 208.7 mW, 0.56%
     - 204.8 mW, 0.55%

LVS, DRC, routing, equivalence, the gate-level simulations, IR drop and
every own check but the clock report pass. ``make views`` built the
hand-off from this run's final database, with the Gray-bus report at both
corners (widest spread 0.907 ns and longest bit 4.909 ns at ss_100C_1v60),
and read every view back. ``make views-test`` then failed all 17 bad
copies, the missing Gray-bus report and the one without its fast corner
among them.

What failed or went unchecked: the layout is not the one that the flow
hands off, since the ECO stage and the test-mode hold repair on the routed
database are left out. The slack check fails, the antenna, electrical and
clocks checks are open, and the clock report fails on ``core_clk``'s
insertion and skew. The integration notes keep the figures of
``signoff-16``.
