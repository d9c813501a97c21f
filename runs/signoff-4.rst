signoff-4: the fourth full pass, with the ECO stage
==================================================

``make signoff`` ran in the working checkout of commit ``402a6fb`` with
``SIGNOFF_RECORD=1``, on the layout of runs ``place-6``, ``route-6`` and
``eco-3`` (flow of commit ``14aa004``, stages on 7 and 14 threads, see those
records), with 10 sign-off cores. The flow step found every stage up to date
and ran nothing. It is the first full pass with the ECO stage in it. The
verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   10 of 28 items passed
   OPEN  slack        51 of 54 items passed
   OPEN  clocks       24 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The four open checks are on the pending list, and every other check passed:
lock, design, size, bench, coverage, structure, equiv, mutants, placement,
crossings, gatesim, grid, parasitics, corners, macros, rtl, power,
constrained, exceptions, sdc, ir, lvs, routing, drc and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - LVS, DRC, router violations
     - clean
     - clean
   * - func setup at ss_100C_1v60
     - -1.48 ns, 186 endpoints (TNS -89.8 ns)
     - -0.18 ns, 27 endpoints (TNS -2.97 ns)
   * - func hold at ff_n40C_1v95 / tt_025C_1v80
     - +0.051 ns / +0.102 ns
     - +0.024 ns / +0.053 ns
   * - shift and capture hold at ss / tt / ff
     - -0.21 ns (5 endpoints) / -0.28 ns (6) / not listed
     - +0.277 ns / +0.003 ns / -0.031 ns (1 endpoint)
   * - Slew and capacitance misses at ss_100C_1v60
     - 3,511 and 102, worst 4.69 ns
     - 530 and 25, worst 3.06 ns
   * - Clock pins over 150 ps at tt_025C_1v80
     - 167 (worst 0.36 ns)
     - 252 (worst 0.23 ns)
   * - Port skew, func core_clk and test clock
     - 0.56 ns, 2.04 ns
     - 0.73 ns, 1.87 ns
   * - Antenna nets, worst ratio
     - 448, 1,103
     - 326, 700
   * - core_clk insertion and skew at ss, clock report
     - 6.28 ns, 2.34 ns
     - 5.81 ns, 1.75 ns
   * - core_clk insertion and skew at ff, clock report
     - 2.25 ns, 0.77 ns
     - 2.11 ns, 0.58 ns (pass)
   * - Lane clock insertion at ss / ff
     - 2.81 ns to 2.88 ns / not listed
     - 2.81 ns to 2.87 ns / 1.05 ns to 1.08 ns
   * - axi_clk mean against core_clk's, ss / ff
     - 0.17 ns / 0.10 ns
     - 0.07 ns / 0.07 ns
   * - Wire length
     - 5,845,920 um
     - 5,503,850 um
   * - Power, test=workload at tt_025C_1v80
     - 206.6 mW
     - 207.1 mW

The worst setup paths now run from the core reset synchronizer to the
enables of engine 0's clock gate copies (-0.18 ns), and the buffer pool's
read muxes no longer lead the list. Every SRAM read path keeps 0.53 ns or
more (``u_burst_ram_5``, ``runs/excerpts/signoff-4-worst-paths.txt``). Of
the 530 slew misses, 303 are antenna diode pins and 205 lie in the buffer
pool. The test-mode hold miss is one path into ``u_lane_align``'s head
registers at the fast corner, 0.03 ns.

Own checks
----------

The Gray-bus report passed at both corners: widest spread 0.82 ns at
ss_100C_1v60 and 0.25 ns at ff_n40C_1v95, longest bit 4.89 ns and 1.64 ns.
The scan enable report passed at both corners: all 11,649 test enables are
reached, the latest 9.40 ns after the pin at ss_100C_1v60 and 3.38 ns at
ff_n40C_1v95. The outline, floorplan rules (80 um gaps), shift simulation
through all twelve chains, both four-state reset simulations and every
failing case passed. The clock report failed at the slow corner only, on
core_clk's insertion (5.81 ns) and skew (1.75 ns). ``scripts/signoff.sh``
therefore ended with 6 steps passed and 1 failed.

The hand-off views (``make views``, 4 threads) were built from this run's
final database and read back, in 513 s.

What the run shows
------------------

Placing the read muxes in channel 1 and widening the column gaps let every
repair stage fit: repair after placement and after the trees at 30% below
the slew limit, repair after global routing, and the ECO stage on extracted
parasitics, which routed to the end. Setup went from -1.48 ns to -0.18 ns
and the slew misses from 3,511 to 530. What is left of setup, slew and
capacitance is what one ECO pass does not mend, since it estimates every net
that it changes from placement. The clock rows are unchanged in kind: the
slow corner's core_clk insertion still sets the test clock's port skew, and
more clock pins now break 150 ps at the typical corner, though by less.
