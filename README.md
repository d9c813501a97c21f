# Barwon-BDM

Barwon-BDM is the burst synchronizer and coherent demodulator bank of an
MF-TDMA gateway receiver. It takes bursts of 8-bit I and Q samples from four
lane PHYs on their own recovered 25 MHz clocks, aligns the lanes, captures each
burst into SRAM pages, estimates its symbol timing and carrier frequency,
corrects and demaps it in one of two correction engines (QPSK, 8PSK or 16APSK)
and sends 6-bit LLRs to the LDPC decoder. It is one flat block, `barwon_bdm`,
in sky130hd with `core_clk` at 83.3 MHz (12.0 ns), eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, an AXI4-Lite register port on
`axi_clk`, and three timing modes, `func`, `shift` and `capture`.

![Routed layout](doc/images/routed.png)

The picture shows met2 to met5 of the routed GDS of run `signoff-17` (made by
`flow/scripts/gds_picture.py`): the lanes, capture and the estimator in their
regions of the west strip, the engines filling the two channels between the
three rows of macros, `soft_out` in the ninth slot, and the met4 and met5
power straps. It is the layout of run `place-7`, with the staging flops under
their SRAM pins, taken to GDS from detailed routing without the ECO stage.

## Status

The design is **not signed off**. The RTL, the testbench, the reference model
and the flow from synthesis through clock trees, routing, repair, the ECO
stage on the routed database, fill and GDS are in place at full size, with the
hand-off views and integration notes.

The flow at this commit places each SRAM's read staging flops under its
`dout1` pins (run `place-7`), as the implementation plan's "SRAM reads" asks,
and `make views` writes the Gray-bus report into the hand-off. That layout ran
from synthesis through detailed routing with no violation. The first run of
the ECO stage on it stopped at detailed routing on two
buffers that drove only antenna diodes (run `eco-29`), which the stage now
removes. Its second run also took the test-mode hold cell off `soft_ready`'s
port net, which made that input's setup worse, and stopped with congestion
after its repeaters (run `eco-30`). That step is out of the stage again.
The stage of this commit then ran to its end and routed with no violation
(run `eco-31`). On its own extraction setup misses by 0.198 ns at 20
endpoints, from the estimator's `engine_start[1]` to engine 1's clock gate
copies, hold passes, 6 pins are over the slew limit and 6 nets break an
antenna rule. The sign-off has not yet run on that database.

To measure the SRAM reads with the sign-off command and to build the
hand-off, the layout of `place-7` went to GDS from detailed routing without
the ECO stage (`FLOW_ECO=no`) and through `make signoff` (run `signoff-17`,
commit `f955f63`, whose ECO stage it did not run). Its verdict is SIGNOFF FAIL.
Setup in func at ss_100C_1v60 misses by 0.293 ns at 26 endpoints, in engine
1's rotator, and slew, antenna and clock items are open, all of which the ECO
stage repairs. Every hold item passes in func, shift and capture at every
corner, and LVS, DRC, routing, equivalence, IR drop and the gate-level
simulations pass. Every SRAM read meets by 4.682 ns to 5.011 ns at ss_100C_1v60 on the
sign-off's parasitics, so each holds with over 10 times the macro's typical
clock-to-output, and the staging rule passes on the final database. `make
views` built that run's hand-off with the Gray-bus report at both corners,
and `make views-test` failed all 17 bad copies as it must.

The last sign-off of a layout with the ECO stage is run `signoff-16` (commit
`7f5f147`, verdict SIGNOFF OPEN: 26 checks pass, antenna, clocks and
electrical open). Its layout predates the staging flops beside their macros,
which stood up to 1.5 mm away, and its half-cycle SRAM reads met by 0.228 ns
at the least. Figures below that name `signoff-16` or an earlier run come from
that layout. The eighth to sixteenth passes changed only the ECO stage.
Against `signoff-13`, three changes to it take the antenna nets from 117 to 4,
the register clock pins over 150 ps from 269 to 5, the slew misses at the slow
corner from 133 to 52 and their worst from 2.40 ns to 1.69 ns, and func setup
from +0.066 ns to +0.113 ns (runs `eco-24` to `eco-28`, `runs/signoff-16.rst`).
Each figure below names its run, and `runs/table.csv` gives the commit each run
was made from.

**RTL freeze** is declared at commit `06151ad`, and every run from `place-4`
on is made from the frozen RTL. Later RTL changes need a reason from a report,
a review or a failing test.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained capacity, `bench_capacity_msps` | at least 100 Msamples/s | 115.3 | bench run `test=workload` |
| Testbench, twelve runs on the RTL | BENCH PASS each | 12 of 12 pass | `bench-2` |
| Mutants, all modules | 26 of 30 | 29 of 30 | `bench-2` |
| Mutants, control logic | 14 of 20 | 19 of 20 | `bench-2` |
| Coverage, lines and branches | the command's bars | 99.76% and 99.76%, pass | `bench-2` |
| Cells | the sign-off size bound, 1.5 x 70,000 logic cells | 102,732 at synthesis of the frozen RTL, size check passes | `place-4` |
| Outline goals | die at most 6,450,000 um2, width over height 1.48 to 1.52 | die 3,103.8 x 2,075.2 um, 6,440,944 um2, 1.4957 | `signoff-16` |
| Outline | 1.5:1 at 46% | core 3,085.2 x 2,053.6 um (1.502:1) at 46.12% | floorplan rules, `signoff-16` |
| Unit regions | every unit in its region | 6 of 6 regions hold all their cells, the buffer pool's read muxes with engine 0 | floorplan rules, `signoff-16` |
| SRAM read staging flops, placed and routed databases | within 100 um of their `dout1` pins, at most one buffer between (the plan's) | all 8 macros, farthest 24 um placed and 25 um routed, no buffer (up to 1,502 um and 15 buffers in the flow of `signoff-16`) | staging rule, `place-7` |
| SRAM read staging flops, final database without the ECO stage | within 100 um, at most one buffer | all 8 macros, farthest 25.1 um, no buffer | staging rule, `signoff-17` |
| SRAM read slack, routed database before the ECO stage, ss_100C_1v60 | 0, holding with several times the macro's typical clock-to-output (the plan's) | 4.68 to 5.01 ns, over 10 times (0.228 ns and 1.6 times at `u_burst_ram_5` in `signoff-16`) | `place-7` |
| SRAM read slack, final database without the ECO stage, sign-off parasitics, ss_100C_1v60 | 0, holding with several times the macro's typical clock-to-output (the plan's) | 4.682 ns to 5.011 ns, over 10 times | `signoff-17` path excerpt |
| Setup at placement, ss_100C_1v60, ideal clocks, staging flops beside their macros | core_clk WNS no worse than -0.6 ns | +0.13 ns, TNS 0 | `place-7` |
| Setup at placement, ss_100C_1v60, ideal clocks | core_clk WNS no worse than -0.6 ns | +0.09 ns, TNS 0 | `place-6` |
| core_clk insertion, ss_100C_1v60 | 3.5 ns | 5.37 ns at best over three trees (missed) | `cts-2` |
| core_clk skew and insertion, ss / ff, placement parasitics | 0.6 ns and 3.5 ns | 1.44 / 0.57 ns and 5.38 / 2.16 ns (1.79 ns and 5.36 ns at ss in `cts-3`) | `cts-4` |
| Lane clock insertion, final database, ss / ff | 3.0 ns | at most 2.87 / 1.08 ns | `signoff-16` clock report |
| axi_clk mean insertion against core_clk's, final database, ss / ff | within 0.3 ns | 0.128 / 0.092 ns | `signoff-16` clock report |
| Register clock pins over 0.2 ns of slew at ss, placement parasitics | none over 150 ps at tt | 425, worst 0.31 ns (4,896 with gate copies of ten) | `cts-4` |
| Test-mode hold after repair, placement parasitics | 0 | capture +0.04 ns at the crossings before their extra 0.4 ns margin, crossing bound -0.09 ns | `cts-4` |
| Global-route overflow | 0 | 0 after 40 extra rounds (711 and 15 edges in trials with 60 um gaps in `place-6`) | `route-7` |
| Setup and hold on global-route parasitics | 0 | -1.30 ns (TNS -72.3 ns) before repair, -0.06 ns and +0.10 ns after | `route-7` |
| Detailed routing | 0 violations | 0 after 13 iterations | `route-7` |
| Test-mode hold repair on the routed database, ff | 0 | shift -0.034 to +0.081 ns, capture +0.101 ns | `eco-8` |
| ECO stage with repeaters on its input's wires and on the long and slow nets of its own global routes, clock gate copies split, slew, setup and hold repair there, delayed capture clocks, hold cells kept, diodes only, and two antenna rounds after detailed routing with the clock nets on their guides | routes after its repair | routes, 0 violations; setup -0.23 to +0.113 ns, slew misses 670 to 52, capacitance misses 42 to 1, antenna nets 4 | `eco-28` |
| Full sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; antenna, clocks and electrical open | `signoff-16` |
| Full sign-off verdict, layout of `place-7` without the ECO stage | SIGNOFF PASS | SIGNOFF FAIL: slack fails (setup), antenna, clocks and electrical open, every other check passes | `signoff-17` |
| LVS and DRC | clean | clean (89,159 m1.2 markers in `signoff-1`) | `signoff-16` |
| Setup, func, ss_100C_1v60, extracted | 0 | +0.113 ns, from lane 0 to the alignment's head register; least SRAM read slack +0.228 ns at `u_burst_ram_5`, which holds only while the macro's clock-to-output stays under 1.6 times the typical one (-0.068 ns in `signoff-12`) | `signoff-16` |
| Setup, func, ss_100C_1v60, extracted, without the ECO stage | 0 | -0.293 ns at 26 endpoints, in engine 1's rotator (missed) | `signoff-17` |
| Hold, func, every corner | 0 | pass, +0.018 ns at ff | `signoff-16` |
| Hold, func, shift and capture, every corner, without the ECO stage | 0 | pass | `signoff-17` |
| Hold, shift and capture, tt / ff | 0 | +0.045 ns / +0.018 ns, pass at every corner (-0.003 ns at ff in `signoff-8`) | `signoff-16` |
| Slew and capacitance, ss_100C_1v60 | 1.0 ns and Liberty's | 52 and 1 misses, worst 1.69 ns, the capacitance miss an SRAM output (133 and 2 in `signoff-13`) (missed) | `signoff-16` |
| Clock-pin slew at tt, port skew func / test | 150 ps, 0.5 ns / 1.5 ns | 5 pins up to 0.22 ns (269 in `signoff-13`), 0.85 ns / 1.90 ns (missed) | `signoff-16` |
| Antennas | none | 4 nets, 3 of them clock nets (117 in `signoff-13`) (missed) | `signoff-16` |
| Static IR drop, power | 3% | 0.56%, 208.7 mW | `signoff-16` |
| core_clk insertion and skew, final database, ss / ff | 3.5 ns and 0.6 ns | 5.92 / 2.16 ns and 1.78 / 0.62 ns (missed; skew at ff by 0.015 ns) | `signoff-16` clock report |
| Gray buses, both corners | 1.0 ns spread, 6.0 ns longest bit | pass, widest 0.84 ns, longest 4.91 ns | `signoff-16` Gray-bus report |
| Gray buses in the hand-off, both corners | 1.0 ns spread, 6.0 ns longest bit | pass, widest 0.907 ns and longest 4.909 ns at ss_100C_1v60, 0.267 ns and 1.698 ns at ff_n40C_1v95 | `make views` on `signoff-17` |
| Hand-off read-backs and their bad copies | each view read back, each bad copy failed | all views read back, 17 of 17 bad copies failed | `make views` and `make views-test` on `signoff-17` |
| Shift simulation (12 chains), four-state reset simulation | pass | pass on the final netlist | `signoff-16` |
| rtl check on the frozen RTL | pass | 7 of 8 items pass, and the eighth only asks to remove the pending row | clock-tree database of `cts-3` |
| Crossings and structure in func, shift and capture | pass | pass | clock-tree database of `cts-3` |
| Scan enable settling, final database, ss / ff | 20 ns | 9.83 / 3.56 ns | `signoff-16` |

The figures of the first full pass (run `signoff-1`, RTL before the freeze)
are in `runs/signoff-1.rst`.

## What is closed and what is open

Closed in this state:

- The specification in `doc/`, the bit-exact reference model and its cases,
  the full RTL and the self-checking testbench (twelve runs, mutant and
  coverage bars met, coverage in CI).
- The constraints for `func`, `shift` and `capture`, and the flow as scripted
  stages of `make`, each keyed on the content of its inputs: synthesis,
  floorplan with unit regions, scan, power grid cut at the macros, taps,
  placement, stitching, repair, clock trees with a designed trunk, hold repair
  in shift and in capture, global routing, repair on global-route parasitics,
  detailed routing with antenna repair, test-mode hold repair on the routed
  wires, an ECO stage on the routed database that rebuilds buffer chains at
  failing setup endpoints as trees, places repeaters along the routed tree of
  each net over the slew limit, delays the clock gate copies of the setup
  endpoints below its margin, repairs on extracted parasitics with the hold
  cells kept, routes the design again globally, places repeaters along the
  guides of each net over the slew limit or 900 um long on those routes,
  repairs slew, capacitance, setup and hold there, places diodes for its own
  global routes, routes the design in detail with the clock nets on their
  old guides and old diodes (run `eco-18`), and then places diodes on the
  routed wires in two rounds, with the clock nets kept on their guides, and
  routes in detail again (runs `eco-24` to `eco-26`). Ahead of its repair it
  splits each clock gate copy whose registers see slow edges into copies
  that each drive a group of at most 80 um (run `eco-28`), and once the old
  diodes are off it removes the buffers that are left driving nothing (run
  `eco-29`). Fill and GDS follow. On the layout of `place-7` each step up to
  detailed routing found work in run `eco-29` (one buffer chain, 39
  repeaters on the input's wires, 52 clock nets split with 104 gate copies, 308 and 80
  repeaters on the global routes, 28 antenna nets on them), and the stage ran
  to its end there in run `eco-31`.
- The hand-off views (`make views`), each read back by the tool that uses it,
  with the pin order, the Gray-bus report at both corners and the integration
  notes (`doc/integration.rst`). They were last built and read back from the
  final database of run `signoff-17`, and `make views-test` failed each of its
  17 bad copies, the missing Gray-bus report and the one without its fast
  corner among them. The integration notes give the figures of `signoff-16`,
  the last sign-off of a layout with the ECO stage.
- The SRAM read staging flops beside their macros: global placement holds
  each flop under its `dout1` pin, and a floorplan rule that CI runs holds all
  eight macros' flops within 100 um of their pins with at most one buffer
  between (`make check-staging` runs it on any database, and `make signoff`
  on the final one). The farthest flop stands 24 um from its pin with no
  buffer on the placed database of `place-7` and 25 um with no buffer on the final
  database of `signoff-17`. On the placed database of the flow of `signoff-16`
  the rule fails on all eight macros (up to 1,502 um and 15 buffers).
- The sign-off configuration's modes, crossings, structure allowances and
  SRAM pin limits.
- The project's own checks, each with a failing case: floorplan, region and
  scan rules, outline and utilization, clock skew and insertion, the Gray-bus
  report, scan enable settling, the shift simulation and the four-state reset
  simulation.
- The third design review of the plan's changes, with the run that covers
  each case (`doc/design_review.rst`).

Open, each with a row in `signoff/pending`, figures from `signoff-16` unless another run is named:

- The ECO stage on the layout with the staging flops beside their macros,
  and its sign-off. The stage stopped twice on that layout (runs `eco-29` and
  `eco-30`) and ran to its end in run `eco-31`, whose database has not been
  through the sign-off. On the stage's own extraction setup misses by
  0.198 ns at 20 endpoints. Without it, that layout misses setup by 0.293 ns in
  engine 1's rotator, and every hold item passes (run `signoff-17`). On the
  stage's global routes in `eco-29`, after its repair, setup still missed by
  0.328 ns at 3 endpoints, all from the input `soft_ready` to `u_soft_out`.
  That path carries a delay cell of 1.28 ns on the port net, which the
  test-mode hold repair in shift placed, and one inside `u_soft_out`, and
  the stage keeps both through its setup repair. `soft_tag[3]`'s clock
  arrives 0.07 ns before `core_clk`'s mean at ss_100C_1v60 and 0.50 ns after
  it at ff_n40C_1v95, so its path needs at least 0.51 ns at the fast corner
  and with both cells it misses setup at the slow one
  (`runs/eco-30.rst`).
- Setup and hold of the earlier layout: every item passes in func, shift and
  capture at every corner in `signoff-16`, with the worst setup path from
  lane 0's word register to the alignment's head register (+0.113 ns). Its
  half-cycle SRAM reads, through up to 16 buffers, leave too little margin
  for the macro's typical-only timing view: `u_burst_ram_5` meets by
  0.228 ns, which holds only while the macro's clock-to-output at
  ss_100C_1v60 stays under 1.6 times the typical 0.464 ns, `u_burst_ram_4` by
  0.525 ns (2.2 times), `u_symbol_ram_0` by 0.771 ns (2.8 times) and
  `u_symbol_ram_1` by 1.446 ns (4.2 times)
  (`runs/excerpts/signoff-16-worst-paths.txt`). On the layout of `place-7`
  without the ECO stage every read meets by 4.682 ns to 5.011 ns (run `signoff-17`,
  `runs/excerpts/signoff-17-worst-paths.txt`).
- Slew and capacitance: 52 slew misses at the slow corner, worst 1.69 ns,
  5 at the typical corner and none at the fast corner, and one SRAM output,
  `dout1[24]` of `u_burst_ram_3`, 1.4 fF over its own capacitance limit.
  Nets between the two logic channels must cross a row of SRAMs. The ECO
  stage places repeaters along every global route of 900 um or more and
  repairs slew there (run `eco-18`). The antenna repair that follows routes
  each net that gets diodes again, around the nets already routed. With
  three rounds at 50% it placed about 11,500 diodes and took the estimate
  from 23 slew misses to 151, and routing every net again with the diodes in
  place still read 154 (probe `antenna-2`). The stage now runs two rounds at
  30%, which took the misses after routing from 95 to 40 (run `eco-26`).
  Placing repeaters on the repair's new routes stopped the stage with
  EST-0104 on the global routes' parasitics (run `eco-21`). On the stage's
  own extraction the 52 pins lie on 9 nets: six of the buffer pool with 390 um
  to 890 um between their pins, the estimator's `timing_read_page[1]` and
  `[2]` with 11 diodes each, and the register-tree branch behind `soft_out`.
- `core_clk` insertion and skew: 5.92 ns and 1.78 ns at the slow corner on the
  final database, against 3.5 ns and 0.6 ns, and 0.62 ns of skew at the fast
  corner, where the delayed clock gate copies raise the latest arrival.
  Three trees were built and the best reached 5.37 ns on placement
  parasitics (run `cts-2`), because the tree builder's lower levels drive up
  to 0.57 pF at 0.6 ns to 0.8 ns a stage. A fourth tree with split last-level
  nets (run `cts-4`, the tree of this pass) cut the skew and left the
  insertion at 5.38 ns.
- The test clock's port skew, 1.90 ns against 1.5 ns, follows from that
  insertion: the lane trees may not pass 3.0 ns, and `core_clk`'s port
  registers arrive near 4.4 ns at the slow corner.
- Clock-pin slew: 5 register clock pins over 150 ps at the typical corner,
  worst 0.22 ns, against 269 in `signoff-13`. The ECO stage splits each clock
  gate copy whose registers see slow edges (157 copies on 72 gates, run
  `eco-28`), and on the stage's own count the pins left over hang on
  `clkbuf_16` branches of the register trees. `core_clk`'s port skew is
  0.85 ns against 0.5 ns (0.5007 ns at the typical corner). Twenty of
  `soft_out`'s registers hang on a branch of the register tree where one
  `clkbuf_16` drives 0.49 pF at 0.65 ns of slew and the next buffer takes
  1.21 ns at the slow corner (`signoff-12`,
  `runs/excerpts/signoff-12-soft-ready.txt`), so they arrive 1.1 ns after the
  other port registers. `soft_ready`'s path to them carries a 1.44 ns delay
  cell for its hold against that late clock. Moving them to new leaves broke
  `soft_ready`'s input setup by 1.39 ns (run `eco-6`), and that branch was not
  rebuilt.
- Antennas: 4 nets, 3 of them clock nets. Two rounds of diodes at the ECO
  stage's own global routes leave 41 nets there, and the detailed router did
  not keep many of the jumpers that the global router planned (308 nets with
  jumpers in run `signoff-9`). Two rounds of diodes on the routed wires then
  take 169 nets to 4. Each keeps a new diode on a clock net only where it
  lies in a routing cell of the net's own pins, takes the others off and
  gives those nets their old guides back, because a round that kept them
  routed `core_clk`'s first tree net 4,900 um for 1,400 um and missed hold by
  0.39 ns (run `eco-19`).
- Release 1.0 waits for SIGNOFF PASS.

Noticed and left alone: synthesis merged the six pages' write-data and
write-address staging registers into one register that drives all six
macros, so those 41 nets span the whole macro array (`runs/place-5.rst`).
The RTL is frozen and the merge is unchanged.

Also noticed and left alone: in the routed picture the column gaps of the
middle macro row are filled with met4, and the global router takes nets
between the two logic channels around that row rather than through a gap
(`runs/eco-12.rst`). Wider gaps would change the floorplan, on which every
stage rests, and were not tried.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the sky130A kit under `$PDK_ROOT`, and Python 3 with
NumPy and pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, rotation-table check, sign-off of lock, design, bench, mutants and coverage, the flow through scan stitching, the floorplan rules, the outline check, the failing cases of the own checks, and `signoff run --early` |
| `make signoff` | The flow to GDS, `signoff run signoff/barwon_bdm.toml` with every check, and every own check and its failing case. It takes hours. `SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make gds` | Every flow stage from synthesis to `build/barwon_bdm/final.gds`. `FLOW_ECO=no` leaves out the ECO stage on the routed database |
| `make views` | The hand-off views in `build/barwon_bdm/handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of the three modes, the pin order and the Gray-bus report at both corners, each read back; `make views-test` shows each read-back failing on a bad copy |
| `make place` | Synthesis through detailed placement, with the placement reports and picture |
| `make clock-report`, `make gray-report`, `make scan-enable-report`, `make outline-report` | The own timing and outline checks |
| `make check-staging` | The SRAM read staging rule on the final database, or on `STAGING_DB` |
| `make path-excerpt` | The worst setup paths and every SRAM's worst read path at the slow corner, for the run records (`runs/excerpts/`) |
| `make shift-sim`, `make reset-x-sim` | The scan shift and four-state reset simulations |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` holds every result and is not committed. Each flow stage is keyed on
the content of its inputs, so a stage is redone only when they change.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench and the benches of the own simulations |
| `model/` | Reference model, burst generator, case generator, burst-flow model |
| `tests/` | Generated test cases, proof inputs and the own checks' failing cases |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | Synthesis settings, settings by stage and the project's Tcl stages |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `scripts/` | The project's own checks, CI and sign-off drivers |
| `doc/` | Specification, plan, review table and integration notes |
| `runs/` | Run table and run records |
