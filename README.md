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

The picture shows met2 to met5 of the routed GDS of run `signoff-21` (made by
`flow/scripts/gds_picture.py`): the lanes, capture and the estimator in their
regions of the west strip, the engines filling the two channels between the
three rows of macros, `soft_out` in the ninth slot, and the met4 and met5
power straps. It is the layout of run `place-7`, with the staging flops under
their SRAM pins, after the ECO stage, the chain patch and the clock tree
patch.

## Status

The design is **not signed off**. The RTL, the testbench, the reference model
and the flow from synthesis through clock trees, routing, repair, the ECO
stage, the chain patch and the clock tree patch on the routed database, fill
and GDS are in place at full size, with the hand-off views and integration
notes.

The flow places each SRAM's read staging flops under its `dout1` pins (run
`place-7`), as the implementation plan's "SRAM reads" asks, and `make views`
writes the Gray-bus report into the hand-off. The last sign-off, run
`signoff-21` at commit `c70ab66`, gives SIGNOFF OPEN: 26 checks pass, and
antenna, clocks and electrical are open. Every setup and hold item passes in
func, shift and capture at every corner (+0.121 ns setup at ss_100C_1v60,
+0.045 ns hold at ff_n40C_1v95), and LVS, DRC, routing, equivalence, IR drop
and the gate-level simulations pass. Every SRAM read meets by 4.67 ns or more
at ss_100C_1v60 on the sign-off's parasitics, so each holds with over 10
times the macro's typical clock-to-output, and the staging rule passes on the
final database. `make views` built that run's hand-off with the Gray-bus
report at both corners and read every view back, and `make views-test` failed
all 17 bad copies. The figures below come from `signoff-21` unless a row
names another run.

Of the figures that the layout of `place-7` had made worse than those of run
`signoff-16`, four are back at those figures or better: `core_clk`'s skew
(1.71 ns and 0.596 ns at ss and ff, against 1.78 ns and 0.62 ns), its
insertion (5.49 ns against 5.92 ns), the register clock pins over 150 ps at
tt_025C_1v80 (2, worst 0.160 ns, against 5 and 0.22 ns) and the antenna nets
(1 and no clock net, against 4 and 3). `core_clk`'s port skew at
ss_100C_1v60 is 0.858 ns against 0.85 ns, and hold keeps 0.002 ns less at
ff_n40C_1v95 than in `signoff-20` (`runs/signoff-21.rst`). The run records
give how the layout was reached, and `runs/table.csv` gives the commit each
run was made from.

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
| Outline goals | die at most 6,450,000 um2, width over height 1.48 to 1.52 | die 3,103.8 x 2,075.2 um, 6,440,944 um2, 1.4957 | `signoff-21` |
| Outline | 1.5:1 at 46% | core 3,085.2 x 2,053.6 um (1.502:1) at 46.12% | floorplan rules, `signoff-21` |
| Unit regions | every unit in its region | 6 of 6 regions hold all their cells, the buffer pool's read muxes with engine 0 | floorplan rules, `signoff-21` |
| SRAM read staging flops, placed and final databases | within 100 um of their `dout1` pins, at most one buffer between (the plan's) | all 8 macros, farthest 24 um placed (`place-7`) and 25.1 um final, no buffer (up to 1,502 um and 15 buffers in the flow of `signoff-16`) | staging rule, `signoff-21` |
| SRAM read slack, sign-off parasitics, ss_100C_1v60 | 0, holding with several times the macro's typical clock-to-output (the plan's) | 4.671 ns to 5.128 ns, each over 10 times the typical 0.464 ns (0.228 ns and 1.6 times at `u_burst_ram_5` in `signoff-16`) | `signoff-21` path excerpt |
| Setup at placement, ss_100C_1v60, ideal clocks | core_clk WNS no worse than -0.6 ns | +0.13 ns, TNS 0 | `place-7` |
| core_clk insertion, ss_100C_1v60 | 3.5 ns | 5.37 ns at best over three trees (missed) | `cts-2` |
| core_clk skew and insertion, ss / ff, placement parasitics | 0.6 ns and 3.5 ns | 1.44 / 0.57 ns and 5.38 / 2.16 ns (1.79 ns and 5.36 ns at ss in `cts-3`) | `cts-4` |
| Lane clock insertion, final database, ss / ff | 3.0 ns | at most 2.89 / 1.08 ns | `signoff-21` clock report |
| axi_clk mean insertion against core_clk's, final database, ss / ff | within 0.3 ns | 0.035 / 0.067 ns | `signoff-21` clock report |
| Register clock pins over 0.2 ns of slew at ss, placement parasitics | none over 150 ps at tt | 425, worst 0.31 ns (4,896 with gate copies of ten) | `cts-4` |
| Test-mode hold after repair, placement parasitics | 0 | capture +0.04 ns at the crossings before their extra 0.4 ns margin, crossing bound -0.09 ns | `cts-4` |
| Global-route overflow | 0 | 0 after 40 extra rounds (711 and 15 edges in trials with 60 um gaps in `place-6`) | `route-7` |
| Setup and hold on global-route parasitics | 0 | -1.30 ns (TNS -72.3 ns) before repair, -0.06 ns and +0.10 ns after | `route-7` |
| Detailed routing | 0 violations | 0 after 19 iterations | `place-7` |
| ECO stage on the layout of `place-7` | routes after its repair | routes, 0 violations; setup -0.291 to -0.198 ns, slew misses 307 to 6, capacitance misses 7 to 0, antenna nets 285 to 6 | `eco-31` |
| Chain patch on the ECO stage's database | routes, every limit met on its nets | routes, 0 violations; 41 chain buffers replaced by 128 in a tree, setup -0.198 to +0.046 ns, no new slew, capacitance or antenna miss | `eco-33` |
| Clock tree patch on the chain patch's database | routes, no figure worse | routes, 0 violations; 20 dummy loads removed, 3 registers moved, 11 leaves resized; core_clk skew 2.19 to 1.71 ns at ss, antenna nets 6 to 1, setup +0.046 to +0.182 ns on the stage's extraction | `eco-38` |
| Full sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; antenna, clocks and electrical open | `signoff-21` |
| LVS and DRC | clean | clean (89,159 m1.2 markers in `signoff-1`) | `signoff-21` |
| Setup, func, ss_100C_1v60, extracted | 0 | +0.121 ns, from `soft_ready` to `soft_out` (+0.046 ns in `signoff-20`, before the clock tree patch) | `signoff-21` |
| Hold, func, shift and capture, every corner | 0 | pass, +0.045 ns at ff and +0.080 ns at tt (+0.047 ns and +0.098 ns in `signoff-20`) | `signoff-21` |
| Slew and capacitance, ss_100C_1v60 | 1.0 ns and Liberty's | 6 slew misses on two nets of the buffer pool, worst 1.073 ns, none at tt or ff, no capacitance miss (52 and 1 in `signoff-16`) (missed) | `signoff-21` |
| Clock-pin slew at tt, port skew func / test | 150 ps, 0.5 ns / 1.5 ns | 2 pins up to 0.160 ns, 0.858 ns at ss and 0.484 ns at tt / 1.72 ns (missed; 5 pins up to 0.22 ns and 0.85 ns / 1.90 ns in `signoff-16`) | `signoff-21` |
| Antennas | none | 1 net, no clock net (missed; 4 nets, 3 of them clock nets, in `signoff-16`) | `signoff-21` |
| Static IR drop, power | 3% | 0.55%, 205.8 mW | `signoff-21` |
| core_clk insertion and skew, final database, ss / ff | 3.5 ns and 0.6 ns | 5.49 / 2.02 ns and 1.71 / 0.596 ns (missed at ss; 5.92 ns and 1.78 / 0.62 ns in `signoff-16`) | `signoff-21` clock report |
| Gray buses in the hand-off, both corners | 1.0 ns spread, 6.0 ns longest bit | pass, widest 0.917 ns and longest 5.099 ns at ss_100C_1v60, 0.271 ns and 1.702 ns at ff_n40C_1v95 | `make views` on `signoff-21` |
| Hand-off read-backs and their bad copies | each view read back, each bad copy failed | all views read back, 17 of 17 bad copies failed | `make views` and `make views-test` on `signoff-21` |
| Shift simulation (12 chains), four-state reset simulation | pass | pass on the final netlist | `signoff-21` |
| rtl check on the frozen RTL | pass | 7 of 7 items pass | `signoff-21` |
| Crossings and structure in func, shift and capture | pass | pass | `signoff-21` |
| Scan enable settling, final database, ss / ff | 20 ns | 8.97 / 3.25 ns | `signoff-21` |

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
  placement with each SRAM's staging flops under its `dout1` pins,
  stitching, repair, clock trees with a designed trunk, hold repair in shift
  and in capture, global routing, repair on global-route parasitics, detailed
  routing with antenna repair, test-mode hold repair on the routed wires, the
  ECO stage on the routed database, the chain patch, the clock tree patch,
  fill and GDS. The ECO
  stage rebuilds buffer chains at failing setup endpoints as trees, places
  repeaters along the routed tree of each net over the slew limit, splits
  each clock gate copy whose registers see slow edges into copies that each
  drive a group of at most 80 um, delays the clock gate copies of the setup
  endpoints below its margin, repairs on extracted parasitics with the hold
  cells kept, removes the buffers left driving nothing once the old diodes are
  off, routes the design again globally, places repeaters along the guides of
  each net over the slew limit or 900 um long, repairs slew, capacitance,
  setup and hold there, places diodes for its own global routes, routes in
  detail with the clock nets on their old guides and old diodes, and then
  places diodes on the routed wires in two rounds and routes again (runs
  `eco-18` to `eco-31`). The chain patch then rebuilds as trees the buffer
  chains that still end at failing setup endpoints, with a diode at each new
  buffer, and routes only the nets that it changed (run `eco-33`). The clock
  tree patch last removes the tree builder's dummy loads that the clock tree
  stage's tiles took far from the drivers they balance, moves each register
  that stands over 300 um from its tile's buffer to a nearer tile of the same
  tree whose clock arrives within 0.25 ns, gives each tree buffer whose output
  slew is over 0.35 ns at ss_100C_1v60 a `clkbuf_16`, and places a diode
  beside each pin that breaks an antenna rule. It routes the changed nets again
  in their old guides wherever they only lost loads (run `eco-38`).
- Setup and hold in func, shift and capture at every corner, on the layout
  with the staging flops beside their macros (run `signoff-21`).
- The SRAM read staging flops beside their macros: global placement holds
  each flop under its `dout1` pin, and a floorplan rule that CI runs holds all
  eight macros' flops within 100 um of their pins with at most one buffer
  between (`make check-staging` runs it on any database, and `make signoff`
  on the final one). The farthest flop stands 24 um from its pin with no
  buffer on the placed database of `place-7` and 25.1 um with no buffer on
  the final database of `signoff-21`. On the placed database of the flow of
  `signoff-16` the rule fails on all eight macros (up to 1,502 um and 15
  buffers). Every half-cycle read meets by 4.671 ns to 5.128 ns at
  ss_100C_1v60 on the sign-off's parasitics, so each would still meet with a
  clock-to-output of over 5.1 ns, 11 times the typical 0.464 ns
  (`runs/excerpts/signoff-21-worst-paths.txt`).
- The hand-off views (`make views`), each read back by the tool that uses it,
  with the pin order, the Gray-bus report at both corners and the integration
  notes (`doc/integration.rst`). They were last built and read back from the
  final database of run `signoff-21`, and `make views-test` failed each of its
  17 bad copies, the missing Gray-bus report and the one without its fast
  corner among them.
- The sign-off configuration's modes, crossings, structure allowances and
  SRAM pin limits.
- The project's own checks, each with a failing case: floorplan, region,
  staging and scan rules, outline and utilization, clock skew and insertion,
  the Gray-bus report, scan enable settling, the shift simulation and the
  four-state reset simulation.
- The third design review of the plan's changes, with the run that covers
  each case (`doc/design_review.rst`).

Open, each with a row in `signoff/pending`, figures from `signoff-21`:

- Slew: 6 pins over the 1.0 ns limit at the slow corner and none at the
  typical or fast corner. One is `din0[8]` of `u_symbol_ram_0` at 1.073 ns,
  on a net of 454 um with 22 antenna diodes behind one `buf_6`. The other
  five lie on one net of the buffer pool that an `inv_2` drives over 282 um,
  at up to 1.06 ns. No pin is over its capacitance limit. Nets between the
  two logic channels must cross a row of SRAMs, and the ECO stage places
  repeaters along every global route of 900 um or more and repairs slew
  there. The antenna repair that follows routes each net that gets diodes
  again, around the nets already routed, and three rounds at 50% took the
  estimate from 23 slew misses to 151 (probe `antenna-2`), so the stage runs
  two rounds at 30%.
- `core_clk` insertion and skew: 5.49 ns and 1.71 ns at the slow corner on the
  final database, against 3.5 ns and 0.6 ns. At the fast corner both pass
  (2.02 ns and 0.596 ns). Three trees were built and the best reached 5.37 ns
  on placement parasitics (run `cts-2`), because the tree builder's lower
  levels drive up to 0.57 pF at 0.6 ns to 0.8 ns a stage. A fourth tree with
  split last-level nets (run `cts-4`, the tree of this pass) cut the skew and
  left the insertion at 5.38 ns. The tree buffers above the tiles stand up to
  1,320 um from them, since the tree builder placed them before the tiles
  existed (run `eco-34`).
- The test clock's port skew, 1.72 ns against 1.5 ns, follows from that
  insertion: the lane trees may not pass 3.0 ns, and `core_clk`'s port
  registers arrive near 4.2 ns at the slow corner.
- Clock-pin slew and `core_clk`'s port skew: 2 register clock pins over
  150 ps at the typical corner, worst 0.160 ns at
  `u_buffer_pool/symbol_read_address_staged[8]`, on tiles of the register
  tree whose far driver reaches them at up to 0.85 ns of slew. `core_clk`'s
  port skew is 0.858 ns against 0.5 ns at the slow corner, and it passes at
  the typical and fast corners (0.484 ns and 0.302 ns). `soft_out`'s llr
  registers, the latest port registers, hang on a tile behind
  `clkbuf_4_14__f_core_clk_trunk_net_2_regs`, which stands about 1,000 um
  from its tiles. `soft_ready`'s input paths to `soft_out` carry two
  `dlygate4sd3_1` hold cells and keep 0.121 ns of setup, and moving that
  buffer halfway to its tiles broke them by 0.40 ns (run `eco-35`).
- Antennas: 1 net, no clock net. The net of `u_symbol_ram_1`'s `addr0[2]`
  breaks the met4 rule at a ratio of 13,450 against 8,199, and a diode more
  lifts its bar by too little, since its long met4 span is what the ratio
  counts. The clock tree patch places a diode beside each pin that breaks a
  rule and routes its net again in its own guides, which repaired the 5 other
  nets of run `signoff-20` (run `eco-38`).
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

Also noticed and left alone: the chain patch's search for chains and its
legalization of new cells repeat steps of the ECO stage and of the test-mode
hold repair on the routed database, and the clock tree patch repeats the
legalization and the closing extraction and report of those stages
(`duplicates --change`). Sharing them in one file would change those stages'
inputs and run the 154-minute ECO stage again. The ECO stage
rebuilds chains only where they fail at its input, and the chain patch
covers those that fail after its repair. The incremental global routing
after the ECO stage's repeaters stopped with GRT-0116 in some runs
(`eco-22`, `eco-27`, `eco-30`) and not in others, and where it overflowed was
not read, since the router writes no congestion report for that step.

Also noticed and left alone: every flow stage and own timing script reads the
constraints before the parasitics, so the sign-off library's port budget
procedure chooses each clock's reference register, the one nearest the mean
arrival, on arrivals without wires. The sign-off reads the parasitics first.
On the final database the path excerpt reads `soft_ready` to `soft_tag[3]`
at +0.066 ns where the sign-off reads +0.121 ns, and on a database of run
`eco-35` a session at ss_100C_1v60 alone read -0.718 ns on the same path where
the sign-off's order read +0.119 ns. The two hold cells on `soft_ready`'s
paths leave them 0.48 ns to 0.52 ns of hold at ff_n40C_1v95 in a session of
that corner alone (run `eco-35`), and were not reduced.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the sky130A kit under `$PDK_ROOT`, and Python 3 with
NumPy and pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, rotation-table check, sign-off of lock, design, bench, mutants and coverage, the flow through scan stitching, the floorplan rules, the outline check, the failing cases of the own checks, and `signoff run --early` |
| `make signoff` | The flow to GDS, `signoff run signoff/barwon_bdm.toml` with every check, and every own check and its failing case. It takes hours. `SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make gds` | Every flow stage from synthesis to `build/barwon_bdm/final.gds`. `FLOW_ECO=no` leaves out the test-mode hold repair on the routed wires, the ECO stage, the chain patch and the clock tree patch |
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
