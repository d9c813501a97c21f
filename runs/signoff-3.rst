signoff-3: the third full pass, without the ECO stage
=====================================================

``make signoff`` ran with ``FLOW_ECO=no`` in the working checkout of commit
``bedd617`` on 14 flow threads and 12 sign-off cores: the placement of run
``place-4``, the trees of run ``cts-4`` with the test-mode hold stages, and
the routing of run ``route-5``. The ECO stage was left out because it cannot
route this layout after its repair (run ``eco-2``). ``SIGNOFF_RECORD=1``
wrote ``runs/signoff.csv``. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   10 of 28 items passed
   OPEN  slack        47 of 54 items passed
   OPEN  clocks       24 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every check that failed is on the pending list, so the verdict is OPEN, not
FAIL. Every other check passed: lock, design, size, bench, coverage,
structure, equiv, mutants, placement, crossings, gatesim, grid, parasitics,
corners, macros, rtl, power, constrained, exceptions, sdc, ir, lvs, routing,
drc and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - LVS, DRC, router violations
     - clean
     - clean
   * - func setup at ss_100C_1v60
     - -1.15 ns, 76 endpoints (TNS -17.2 ns)
     - -1.48 ns, 186 endpoints (TNS -89.8 ns)
   * - func hold at ff_n40C_1v95 / tt_025C_1v80
     - -0.015 ns / -0.061 ns
     - +0.051 ns / +0.102 ns
   * - shift and capture hold at ss_100C_1v60 / tt_025C_1v80
     - -0.56 ns, 21 endpoints / not listed
     - -0.21 ns, 5 endpoints / -0.28 ns, 6 endpoints
   * - Slew and capacitance misses at ss_100C_1v60
     - 3,815 and 136
     - 3,511 and 102
   * - Clock pins over 150 ps at tt_025C_1v80
     - 2,463 (worst 1.62 ns)
     - 167 (worst 0.36 ns)
   * - Port skew, func core_clk and test clock
     - 0.84 ns, 2.50 ns
     - 0.56 ns, 2.04 ns
   * - Antenna nets
     - 462
     - 448
   * - core_clk insertion and skew at ss, clock report
     - 6.09 ns, 2.57 ns
     - 6.28 ns, 2.34 ns
   * - core_clk insertion and skew at ff, clock report
     - 2.19 ns, 0.87 ns
     - 2.25 ns, 0.77 ns
   * - Lane clock insertion at ss, clock report
     - under 3.0 ns
     - 2.81 ns to 2.88 ns
   * - axi_clk mean against core_clk's, ss / ff
     - 0.36 ns / not listed
     - 0.17 ns / 0.10 ns

The worst setup path runs inside the buffer pool's read mux, from
``engine_page_delay[15]`` to ``engine_read_data[49]``, and the worst slew
(4.69 ns at ss_100C_1v60) and capacitance (958 fF against 353 fF) are on
buffer pool nets too. These are the nets that slew repair would have
buffered, in the rows where that repair does not fit (runs ``route-5`` and
``eco-2``). The test-mode hold misses are on five lane-to-core paths into
``u_lane_align``'s head registers, 0.21 ns at the slow corner, against 0.56 ns
before the delay cells of run ``cts-4``.

Own checks
----------

The Gray-bus report passed at both corners: the widest spread was 0.81 ns
at ss_100C_1v60 (lane 2 write pointer) and 0.29 ns at ff_n40C_1v95, and the
longest bit 5.11 ns and 1.71 ns. The scan enable report passed at both
corners: all 11,649 test enables are reached, the latest 10.32 ns after the
pin at ss_100C_1v60 and 3.65 ns at ff_n40C_1v95. The outline, floorplan
rules, shift simulation through all twelve chains, both four-state reset
simulations and every failing case passed. The clock report failed as the
clock_tree row says: core_clk at 6.28 ns and 2.34 ns of skew at the slow
corner, 0.77 ns of skew at the fast corner, and every lane clock and
axi_clk within its limits at both corners.

What the run shows
------------------

The trees of run ``cts-4`` took the slow clock pins from 2,463 to 167, and
the delay cells at the head registers took test-mode hold from -0.56 ns to
-0.21 ns. Functional hold now passes at every corner. Setup, slew and
capacitance are worse than in ``signoff-2`` or no better, because this pass
has no repair of slew after placement's last one: the repair after global
routing and the ECO stage both overflow the rows above ``u_burst_ram_2``
when they add it. That is the one cause left between this layout and the
repairs that the pending rows wait for.
