signoff-5: the fifth full pass, with buffer chains rebuilt in the ECO stage
==========================================================================

``make signoff`` ran in the working checkout of commit ``ea7e369`` with
``SIGNOFF_RECORD=1`` and 14 sign-off cores, on the layout of runs
``route-7`` and ``eco-4``. The flow step found every stage up to the ECO
stage up to date and ran fill and the GDS. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   10 of 28 items passed
   OPEN  slack        49 of 54 items passed
   OPEN  clocks       24 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The same four checks are open as in ``signoff-4``, and every other check
passed. The failing slack items are func setup at the slow corner and hold
in shift and capture at the typical and fast corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - LVS, DRC, router violations
     - clean
     - clean
   * - func setup at ss_100C_1v60
     - -0.18 ns, 27 endpoints (TNS -2.97 ns)
     - -0.13 ns, 4 endpoints (0.37 ns in all)
   * - func hold at ff_n40C_1v95
     - +0.024 ns
     - passes
   * - shift and capture hold at tt / ff
     - +0.003 ns / -0.031 ns (1 endpoint)
     - -0.038 ns / -0.057 ns (2 endpoints)
   * - Slew and capacitance misses at ss_100C_1v60
     - 530 and 25, worst 3.06 ns
     - 362 and 9, worst 2.25 ns
   * - Clock pins over 150 ps at tt_025C_1v80
     - 252 (worst 0.23 ns)
     - 265 (worst 0.30 ns)
   * - Port skew, func core_clk and test clock
     - 0.73 ns, 1.87 ns
     - 0.74 ns, 1.92 ns
   * - Antenna nets
     - 326
     - 363
   * - core_clk insertion and skew at ss, clock report
     - 5.81 ns, 1.75 ns
     - 5.84 ns, 1.71 ns
   * - core_clk insertion and skew at ff, clock report
     - 2.11 ns, 0.58 ns (pass)
     - 2.14 ns, 0.59 ns (pass)
   * - Lane clock insertion at ss / ff
     - 2.81 ns to 2.87 ns / 1.05 ns to 1.08 ns
     - 2.82 ns to 2.87 ns / 1.06 ns to 1.08 ns
   * - axi_clk mean against core_clk's, ss / ff
     - 0.07 ns / 0.07 ns
     - 0.13 ns / 0.10 ns
   * - Wire length
     - 5,503,850 um
     - 5,491,800 um
   * - Power at tt_025C_1v80, of which SRAMs; static IR drop
     - 207.1 mW; 0.56%
     - 207.2 mW, 117.1 mW; 0.56% (10.0 mV)

No setup path through a clock gate enable is left. The worst setup path runs
inside engine 1's complex rotator, from ``issue_symbol[0]`` to
``product_ic_low[14]``. The test-mode hold misses are two lane-to-core
paths from ``u_lane_rx_1``'s elastic buffer words into ``u_lane_align``'s
head registers. Of the slew misses, the worst are antenna diode pins
(``ANTENNA_782`` and ``ANTENNA_780``, 2.25 ns). The capacitance misses are on
``dout1`` pins of ``u_burst_ram_1`` (34.2 fF against 27.6 fF), which drive
their wires without a buffer. Antenna nets rose from 326 to 363 with the
rebuilt layout (367 after its detailed routing, against 369 in ``route-6``),
and the worst that the check names first is ``counter_value[129]`` at a
ratio of 539 on met1.

Own checks
----------

The Gray-bus report passed at both corners: widest spread 0.84 ns at
ss_100C_1v60 and 0.26 ns at ff_n40C_1v95, longest bit 4.91 ns and 1.65 ns.
The scan enable report reached all 11,649 test enables, the latest 9.17 ns
after the pin at ss_100C_1v60 and 3.31 ns at ff_n40C_1v95. The clock report failed at the slow corner on
core_clk's insertion (5.84 ns) and skew (1.71 ns), and passed at the fast
corner. The hand-off views (``make views``, 2 threads) were built from this
run's final database and read back in 439 s.

What the run shows
------------------

Rebuilding the enable chain as a tree removed the class of setup misses that
``signoff-4`` had, and the wider slew margin cut the slew misses by a third
and the capacitance misses to 9. What is left of setup is one logic path in
engine 1 that one ECO pass does not mend after its reroute, and the slew and
capacitance misses are again on nets that the stage routed anew. The
test-mode hold miss grew by 0.03 ns on the rebuilt layout, since the flow
does not repair hold in the test modes after the clock tree stage. The clock
rows are unchanged in kind.
