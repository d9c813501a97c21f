signoff-1: the first full sign-off run
======================================

``make signoff`` ran in a clean checkout of commit ``5ed534d`` with the grid
check of commit ``f97e64b`` applied to its finish stage. The RTL is that of
commit ``cce041e``, before the packed arrays of the frozen RTL. The flow built
the layout from synthesis to GDS (runs ``cts-1`` and ``route-1``), and
``signoff run signoff/barwon_bdm.toml`` then ran every check in both modes at
the three corners, with the project's own checks beside it.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        20 of 20 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  crossings    6 of 6 items passed, 190 s
   FAIL  antenna      0 of 1 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 205 s
   PASS  placement    4 of 4 items passed, 330 s
   PASS  gatesim      24 of 24 items passed, 471 s
   PASS  power        8 of 8 items passed, 599 s
   PASS  grid         7 of 7 items passed, 605 s
   PASS  parasitics   3 of 3 items passed, 784 s
   FAIL  electrical   7 of 19 items passed, 784 s
   PASS  corners      12 of 12 items passed, 785 s
   FAIL  slack        28 of 36 items passed, 785 s
   PASS  macros       7 of 7 items passed, 805 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  routing      6 of 6 items passed, 1060 s
   FAIL  clocks       20 of 25 items passed, 1110 s
   PASS  constrained  19 of 19 items passed, 1110 s
   PASS  exceptions   3 of 3 items passed, 1111 s
   PASS  sdc          27 of 27 items passed, 1111 s
   FAIL  lvs          9 of 10 items passed, 1411 s
   OPEN  rtl          4 of 6 items passed, 1418 s
   FAIL  drc          3 of 5 items passed, 3496 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL barwon_bdm (not signed off): 21 passed; failed: antenna, drc, lvs, slack, clocks, electrical, rec

What passes
-----------

The function group passes whole: the bench on the RTL (12 runs, capacity
115.31), coverage, mutants (29 of 30 and 19 of 20) and the bench on the
synthesized and final netlists from three random starts and from all ones
(96 runs). Size, structure, equivalence and crossings pass, as do placement,
macros, the grid, static IR drop, routing (no router marker, no open or
short in the wire trace), parasitics, corners, the constraints (sdc,
constrained, exceptions) and power. The project's own checks all pass: the
outline (1.5015:1 at 46.09%), the floorplan and scan rules, the shift
simulation through all 12 chains of the final netlist, the four-state reset
simulation on the synthesized and the final netlist, and the failing case of
every own check.

What fails, and what each class needs
-------------------------------------

Setup in ``func`` at ss_100C_1v60 misses by 1.95 ns on 134 of 20,513
endpoints (93.4 ns in all). The worst path runs from the frequency stage's
``angle_request`` across the west strip to the estimator's CORDIC, through
five repeaters and a ``buf_16`` with 1.23 ns of delay, and ends in an
``a21oi_1`` that drives 45.6 fF with a slew of 1.50 ns. No timing repair ran
after the clock tree, so this needs an ECO on the routed database with the
extracted parasitics, and the long wire between the two units needs
placement guidance.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.9465 ns (at least 0), u_estimator/u_frequency_stage/angle_request$_SDFFE_PP0P_/Q to u_estimator/u_cordic_vector/x[3]$_DFFE_PP_/D; 134 of 20513 endpoints miss, by 93.42 ns in all
   fail hold/func/ff_n40C_1v95: -0.016907 ns (at least 0), u_lane_align/g_lane[3].u_write_pointer_sync/data_out[0]$_SDFF_PP0_/Q to u_lane_align/g_lane[3].head_register[8]$_DFF_P_/SCD; 2 of 20470 endpoints miss, by 0.03216 ns in all

Hold in ``shift`` misses by up to 3.88 ns at ss_100C_1v60 on 92 endpoints,
all from lane flops to core flops: in shift one test clock drives all six
trees, so the 1.4 ns lane trees launch about 4 ns before the core tree
captures. The same spread gives the ``shift`` port skew of 3.98 ns (limit
1.5 ns) and the four ``scan_out`` output-hold misses. It needs the lane and
core trees balanced for shift, or lockup latches where chains and functional
paths cross from the lane to the core tree.

Electrical: 3,585 pins over the 1.0 ns slew limit and 99 over their
capacitance at ss_100C_1v60. The worst are the test-enable pins of the clock
gate copies (5.1 ns), which the clock tree stage hangs on the scan enable's
net while ``scan_en`` is held by case analysis, so ``repair_design`` did not
see them, and nets that no repair after the tree touched. The clock tree
stage must release the case analysis for its ``repair_design``.

Clocks: 106 clock pins exceed 150 ps of slew at tt_025C_1v80 (worst 1.0 ns,
``burst_write_chip_select_n[0]``) on the leaf nets on which SRAM clock pins
were hung up to 775 um away, and the ``func`` port skew of ``core_clk`` is
0.60 ns against 0.5 ns at the soft-bit port's registers. Each SRAM clock pin
needs its own leaf buffer.

Antennas: six nets still break the rule after three rounds of diodes (worst
ratio 1,256 on met3 against 400). LVS: the met1 rails of the standard-cell
grid run across the SRAMs, 153 shapes over each of them, which the wire trace
reports as 772,693 contacts with the macros' inner met1. The power grid must
cut its rails at the macros.

``rtl`` fails on this layout because its RTL has the unpacked arrays that the
frozen RTL replaces (listed as open). 

DRC fails on 89,159 met1 spacing markers (m1.2) and 14 met1 hole areas
(m1.7), most of them where the met1 rails cross the SRAMs, the same cause as
the LVS fault. The DRC deck took 58 minutes.

.. code-block:: text

   fail rule/m1.2: 89159 of 'm1.2 : min. m1 spacing : 0.14um' at (1989.00, 881.02) in barwon_bdm and 89156 more
   fail rule/m1.7: 14 of 'm1.7 : min. m1 with holes area : 0.14um2' at (3006.60, 1947.77) in barwon_bdm and 13 more

The clock report on the final database with the command's extracted
parasitics gives ``core_clk`` 1.56 ns of skew and 6.72 ns of insertion at
ss_100C_1v60 (limits 0.6 and 3.5 ns) and 0.53 ns and 2.47 ns at
ff_n40C_1v95; the lane clocks and ``axi_clk`` (0.26 ns and 0.16 ns from
``core_clk``'s mean) pass. The Gray-bus report passes at both corners. The
``record`` check fails because ``runs/signoff.csv`` has not been written with
``--record`` yet. The figures of this run: 102,524 synthesized cells, core
6.332 mm2, die 6.443 mm2, 0.845 mm2 of cells, 5.25 m of signal wire, 202 mW.

Not applicable: ``lock`` (no ../shared here in the clean checkout's run),
``frozen``, ``levels``, ``rebuilt`` and ``faults`` (no ECO, no hierarchy, no
committed views, no project faults). The whole run took about 70 minutes on
12 cores.
