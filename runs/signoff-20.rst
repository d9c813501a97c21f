signoff-20: the layout of place-7 with the ECO stage and the chain patch
========================================================================

This run is ``make signoff`` with ``SIGNOFF_RECORD=1``, 14 flow threads and
14 sign-off cores in the checkout of commit ``a902985``. The flow step ran the
finish stage and the GDS on the database of run ``eco-33``: the layout of
``place-7``, with the staging flops under their SRAM pins, after the
test-mode hold repair on the routed wires, the ECO stage of ``eco-31`` and
the chain patch. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 224 s
   OPEN  electrical   25 of 28 items passed, 1108 s
   PASS  slack        54 of 54 items passed, 1111 s
   PASS  routing      6 of 6 items passed, 1175 s
   PASS  lvs          10 of 10 items passed, 1502 s
   OPEN  clocks       23 of 30 items passed, 1513 s
   PASS  drc          3 of 3 items passed, 2646 s
   SIGNOFF OPEN barwon_bdm (not signed off): 26 passed; open: antenna, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every setup and hold item passes in func, shift and capture at every corner.
The worst setup path runs from engine 1's ``issue_symbol[0]`` to its
rotator's ``product_qs_high[14]`` and meets by 0.046 ns, and hold meets by
0.047 ns at ff_n40C_1v95. Every SRAM read meets by 4.671 ns or more at
ss_100C_1v60. The worst, ``u_burst_ram_0``, takes 0.434 ns in the macro, so it
would still meet with a clock-to-output of 5.10 ns, 11 times the typical
0.464 ns (``runs/excerpts/signoff-20-worst-paths.txt``).

.. list-table::
   :header-rows: 1

   * - Macro
     - Read slack, ``signoff-16`` (earlier layout)
     - Read slack, ``signoff-20``
   * - ``u_burst_ram_0`` to ``u_burst_ram_3``
     - 3.26 ns to 4.32 ns
     - 4.671 ns, 4.864 ns, 4.834 ns, 4.733 ns
   * - ``u_burst_ram_4``
     - 0.525 ns
     - 5.057 ns
   * - ``u_burst_ram_5``
     - 0.228 ns
     - 4.870 ns
   * - ``u_symbol_ram_0``
     - 0.771 ns
     - 4.962 ns
   * - ``u_symbol_ram_1``
     - 1.446 ns
     - 4.832 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-16``
     - ``signoff-18``
     - ``signoff-20``
   * - Setup WNS, func, ss_100C_1v60
     - +0.113 ns
     - -0.198 ns, 20 endpoints
     - +0.046 ns
   * - Hold WNS, worst item
     - +0.018 ns
     - +0.047 ns
     - +0.047 ns
   * - Slew misses at ss_100C_1v60 and tt_025C_1v80, worst
     - 52, 5, 1.69 ns
     - 6, 0, 1.073 ns
     - 6, 0, 1.073 ns
   * - Capacitance misses at ss_100C_1v60
     - 1
     - 0
     - 0
   * - Antenna nets
     - 4
     - 6
     - 6
   * - Register clock pins over 150 ps at tt_025C_1v80
     - 5
     - 9
     - 9, worst 0.378 ns
   * - ``core_clk`` and ``test_clk`` port skew, ss_100C_1v60
     - 0.85 ns, 1.90 ns
     - 0.93 ns, 1.74 ns
     - 0.93 ns, 1.74 ns
   * - ``core_clk`` insertion and skew, ss / ff, clock report
     - 5.92 / 2.16 ns, 1.78 / 0.62 ns
     - 5.97 / 2.16 ns, 2.19 / 0.73 ns
     - 5.97 / 2.16 ns, 2.19 / 0.73 ns
   * - Total power, IR drop
     - 208.7 mW, 0.56%
     - 206.3 mW, 0.55%
     - 206.3 mW, 0.55%

LVS, DRC, routing, equivalence, the gate-level simulations, IR drop and
every own check but the clock report pass: the staging rule (farthest flop
25.1 um, no buffer), the Gray-bus report (widest spread 0.917 ns, longest
bit 5.099 ns at ss_100C_1v60), the scan enable report, the shift and reset
simulations and the failing cases. ``make views`` then built the hand-off
from this run's final database with the Gray-bus report at both corners and
read every view back in 645 s, and ``make views-test`` failed all 17 bad
copies.

What failed or went unchecked: the antenna, electrical and clocks checks are
open, and the clock report fails on ``core_clk``'s insertion and skew at
ss_100C_1v60 and its skew at ff_n40C_1v95. The branches of the 9 clock pins
over 150 ps and the two nets over the slew limit were found but not
repaired.
