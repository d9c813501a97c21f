signoff-2: the second full pass, on the frozen RTL
==================================================

``make signoff`` ran with ``FLOW_ECO=no`` in the working checkout of commit
``73b2b74``: the flow of runs ``place-4``, ``cts-3`` and ``route-2`` on the
frozen RTL, without the ECO stage and without antenna rounds after detailed
routing, which time did not allow. ``SIGNOFF_RECORD=1`` wrote
``runs/signoff.csv``. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   10 of 28 items passed
   OPEN  slack        45 of 54 items passed
   FAIL  lvs          10 of 11 items passed   (only the pending row is left to remove)
   OPEN  clocks       23 of 30 items passed
   FAIL  drc          3 of 4 items passed     (only the pending row is left to remove)
   FAIL  record       0 of 1 items passed     (the file is written, nothing to compare)
   SIGNOFF FAIL barwon_bdm (not signed off): 23 passed; failed: drc, lvs, record;
   open: antenna, slack, clocks, electrical

The rows for lvs, drc and record have since been removed, so those three pass
on this layout. Every other check passed: design, size, bench, coverage,
structure, equiv, crossings (all three modes), mutants, gatesim, placement,
power, grid, macros, parasitics, corners, rtl, ir, routing, constrained, sdc,
exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - LVS, DRC
     - fail, 89,159 m1.2 markers
     - clean
   * - func setup at ss_100C_1v60
     - -1.95 ns, 134 endpoints
     - -1.15 ns, 76 endpoints (TNS -17.2 ns)
   * - func hold at ff_n40C_1v95
     - -0.017 ns
     - -0.015 ns, 1 endpoint
   * - shift hold at ss_100C_1v60
     - -3.88 ns, 92 endpoints
     - -0.56 ns, 21 endpoints
   * - capture hold at ss_100C_1v60
     - not timed
     - -0.56 ns, 21 endpoints
   * - Slew and capacitance misses at ss_100C_1v60
     - 3,585 and 99
     - 3,815 and 136
   * - Clock pins over 150 ps at tt_025C_1v80
     - 106
     - 2,463 (worst 1.62 ns)
   * - Port skew, func and test clock
     - 0.60 ns, 3.98 ns
     - 0.84 ns, 2.50 ns
   * - Antenna nets
     - 6
     - 462
   * - core_clk insertion and skew at ss, clock report
     - 6.72 ns, 1.56 ns
     - 6.09 ns, 2.57 ns

Own checks: the Gray-bus report passed at both corners (widest spread
0.71 ns, longest bit 5.08 ns at ss_100C_1v60), and the outline, floorplan
rules, shift simulation through all twelve chains, both four-state reset
simulations and every failing case passed. The clock report failed as the
clock_tree row says, and the scan enable report crashed in OpenROAD
(signal 11) on the final database with the sign-off SPEF, so scan_en settling
is unmeasured there.

What the run shows: the cut grid cleared LVS and DRC, the regions and the
repair after global routing took setup from -1.95 ns to -1.15 ns, and the
test-mode hold dropped from -3.88 ns to -0.56 ns within the crossing bound. It
also shows a fault of this pass's tree: listing only the root nets to the tree
builder left clock gates, and the original gates that were not split, driving
their registers with no tree below them, hence 2,463 slow clock pins. The slew
and antenna misses are what the ECO stage and the antenna rounds were to
repair, and neither ran here.
