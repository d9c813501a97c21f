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

The picture shows met2 to met5 of the routed GDS of the fourteenth full pass (run
`signoff-14`, made by `flow/scripts/gds_picture.py`): the lanes, capture and
the estimator in their regions of the west strip, the engines filling the two
channels between the three rows of macros, `soft_out` in the ninth slot, and
the met4 and met5 power straps. The placement of the
frozen RTL with unit regions is in `doc/images/placement.png` (run `place-6`).

## Status

The design is **not signed off**. The RTL, the testbench, the reference model
and the flow from synthesis through clock trees, routing, repair, the ECO
stage on the routed database, fill and GDS are in place at full size, with the
hand-off views and integration notes. The last full sign-off is run
`signoff-14` (commit `19bd03e`), whose verdict is SIGNOFF OPEN: 26 checks
pass, among them LVS, DRC, routing and slack, and three (antenna, clocks,
electrical) are open, each with its row in `signoff/pending`. Every setup and
hold item passes in func, shift and capture at every corner. The eighth to
fourteenth passes changed only the ECO stage. Since run `eco-18` it places
repeaters along every global route of 900 um or more where the net's setup
slack allows, and repairs slew, setup and hold on its global routes, and since
run `eco-24` one antenna round after detailed routing places diodes on the
routed wires while the clock nets keep their guides. Against `signoff-13`,
the antenna nets fall from 117 to 17 and the slew misses from 133 to 95 pins,
while func setup goes from +0.066 ns to +0.047 ns. The trials of the stage and
of an antenna stage after it (`eco-19` to `eco-23`, `antenna-1`) and a probe of
the antenna repair's detours (`antenna-2`) each have a record in `runs/`.
`runs/signoff-14.rst` gives the figures. Each figure below names its run, and
`runs/table.csv` gives the commit each run was made from.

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
| Outline goals | die at most 6,450,000 um2, width over height 1.48 to 1.52 | die 3,103.8 x 2,075.2 um, 6,440,944 um2, 1.4957 | `signoff-14` |
| Outline | 1.5:1 at 46% | core 3,085.2 x 2,053.6 um (1.502:1) at 46.12% | floorplan rules, `signoff-14` |
| Unit regions | every unit in its region | 6 of 6 regions hold all their cells, the buffer pool's read muxes with engine 0 | floorplan rules, `signoff-14` |
| Setup at placement, ss_100C_1v60, ideal clocks | core_clk WNS no worse than -0.6 ns | +0.09 ns, TNS 0 | `place-6` |
| core_clk insertion, ss_100C_1v60 | 3.5 ns | 5.37 ns at best over three trees (missed) | `cts-2` |
| core_clk skew and insertion, ss / ff, placement parasitics | 0.6 ns and 3.5 ns | 1.44 / 0.57 ns and 5.38 / 2.16 ns (1.79 ns and 5.36 ns at ss in `cts-3`) | `cts-4` |
| Lane clock insertion, final database, ss / ff | 3.0 ns | at most 2.88 / 1.08 ns | `signoff-14` clock report |
| axi_clk mean insertion against core_clk's, final database, ss / ff | within 0.3 ns | 0.107 / 0.083 ns | `signoff-14` clock report |
| Register clock pins over 0.2 ns of slew at ss, placement parasitics | none over 150 ps at tt | 425, worst 0.31 ns (4,896 with gate copies of ten) | `cts-4` |
| Test-mode hold after repair, placement parasitics | 0 | capture +0.04 ns at the crossings before their extra 0.4 ns margin, crossing bound -0.09 ns | `cts-4` |
| Global-route overflow | 0 | 0 after 40 extra rounds (711 and 15 edges in trials with 60 um gaps in `place-6`) | `route-7` |
| Setup and hold on global-route parasitics | 0 | -1.30 ns (TNS -72.3 ns) before repair, -0.06 ns and +0.10 ns after | `route-7` |
| Detailed routing | 0 violations | 0 after 13 iterations | `route-7` |
| Test-mode hold repair on the routed database, ff | 0 | shift -0.034 to +0.081 ns, capture +0.101 ns | `eco-8` |
| ECO stage with repeaters on its input's wires and on the long and slow nets of its own global routes, slew, setup and hold repair there, delayed capture clocks, hold cells kept, diodes only, and an antenna round after detailed routing with the clock nets on their guides | routes after its repair | routes, 0 violations; setup -0.23 to +0.047 ns, slew misses 670 to 95, capacitance misses 42 to 2, antenna nets 17 | `eco-24` |
| Full sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; antenna, clocks and electrical open | `signoff-14` |
| LVS and DRC | clean | clean (89,159 m1.2 markers in `signoff-1`) | `signoff-14` |
| Setup, func, ss_100C_1v60, extracted | 0 | +0.047 ns, at the read path of `u_burst_ram_5` (-0.068 ns in `signoff-12`) | `signoff-14` |
| Hold, func, every corner | 0 | pass, +0.071 ns at ff | `signoff-14` |
| Hold, shift and capture, tt / ff | 0 | +0.088 ns / +0.023 ns, pass at every corner (-0.003 ns at ff in `signoff-8`) | `signoff-14` |
| Slew and capacitance, ss_100C_1v60 | 1.0 ns and Liberty's | 95 and 2 misses, worst 2.39 ns (133 and 2 in `signoff-13`) (missed) | `signoff-14` |
| Clock-pin slew at tt, port skew func / test | 150 ps, 0.5 ns / 1.5 ns | 259 pins up to 0.27 ns, 0.88 ns / 1.88 ns (missed) | `signoff-14` |
| Antennas | none | 17 nets, 11 of them clock nets (117 in `signoff-13`) (missed) | `signoff-14` |
| Static IR drop, power | 3% | 0.56%, 207.9 mW | `signoff-14` |
| core_clk insertion and skew, final database, ss / ff | 3.5 ns and 0.6 ns | 5.95 / 2.18 ns and 1.83 / 0.63 ns (missed; skew at ff by 0.032 ns) | `signoff-14` clock report |
| Gray buses, both corners | 1.0 ns spread, 6.0 ns longest bit | pass, widest 0.83 ns, longest 4.91 ns | `signoff-14` Gray-bus report |
| Shift simulation (12 chains), four-state reset simulation | pass | pass on the final netlist | `signoff-14` |
| rtl check on the frozen RTL | pass | 7 of 8 items pass, and the eighth only asks to remove the pending row | clock-tree database of `cts-3` |
| Crossings and structure in func, shift and capture | pass | pass | clock-tree database of `cts-3` |
| Scan enable settling, final database, ss / ff | 20 ns | 9.02 / 3.27 ns | `signoff-14` |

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
  routed wires in one round, with the clock nets kept on their guides, and
  routes in detail again (run `eco-24`), fill and GDS.
- Setup and hold in func, shift and capture at every corner (run
  `signoff-14`). The least SRAM read slack is 0.047 ns, at `u_burst_ram_5`,
  and it is also the worst setup path
  (`runs/excerpts/signoff-14-worst-paths.txt`).
- The hand-off views (`make views`), each read back by the tool that uses it,
  with the pin order and the integration notes (`doc/integration.rst`). They
  were last built and read back from the final database of run `signoff-14`,
  and the integration notes give that run's figures.
- The sign-off configuration's modes, crossings, structure allowances and
  SRAM pin limits.
- The project's own checks, each with a failing case: floorplan, region and
  scan rules, outline and utilization, clock skew and insertion, the Gray-bus
  report, scan enable settling, the shift simulation and the four-state reset
  simulation.
- The third design review of the plan's changes, with the run that covers
  each case (`doc/design_review.rst`).

Open, each with a row in `signoff/pending`, figures from `signoff-14`:

- Slew and capacitance: 95 slew and 2 capacitance misses at the slow corner
  (worst 2.39 ns, 624 fF against 586 fF), on 15 nets. Fourteen of them have
  one to three loads, up to 13 diodes and 300 um to 760 um between their
  pins, and the fifteenth is the register-tree branch behind `soft_out`.
  Nets between the two logic channels must cross a row of SRAMs. The ECO
  stage places repeaters along every global route of 900 um or more and
  repairs slew there, which leaves no slew miss on the global routes (run
  `eco-18`). The antenna repair that follows places about 11,500 diodes in
  three rounds and routes each net that gets diodes again, the long way
  around the middle macro row. On the layout of `eco-24` that repair added
  about 216 mm of guides and took the estimate from 23 slew misses to 151,
  and routing every net again with the diodes in place still read 154 (probe
  `antenna-2`). Placing repeaters on those new routes stopped the stage with
  EST-0104 on the global routes' parasitics (run `eco-21`), and on placement
  parasitics its incremental global routing ended with congestion (run
  `eco-22`).
- `core_clk` insertion and skew: 5.95 ns and 1.83 ns at the slow corner on the
  final database, against 3.5 ns and 0.6 ns, and 0.63 ns of skew at the fast
  corner, where the delayed clock gate copies raise the latest arrival.
  Three trees were built and the best reached 5.37 ns on placement
  parasitics (run `cts-2`), because the tree builder's lower levels drive up
  to 0.57 pF at 0.6 ns to 0.8 ns a stage. A fourth tree with split last-level
  nets (run `cts-4`, the tree of this pass) cut the skew and left the
  insertion at 5.38 ns.
- The test clock's port skew, 1.88 ns against 1.5 ns, follows from that
  insertion: the lane trees may not pass 3.0 ns, and `core_clk`'s port
  registers arrive near 4.4 ns at the slow corner.
- Clock-pin slew: 259 pins over 150 ps at the typical corner, worst 0.27 ns,
  all on leaf nets of up to eight loads spread over 150 um to 250 um. A split
  of those leaves by location in the ECO stage (the trial `eco-16`, 451
  copies of their drivers) moved the registers' clocks after hold repair, and
  the estimate on the global routes then missed hold by 0.079 ns, so it was
  stopped. `core_clk`'s port skew is 0.88 ns against 0.5 ns (0.52 ns at the
  typical corner). Twenty of `soft_out`'s registers hang on a branch of the
  register tree where one `clkbuf_16` drives 0.49 pF at 0.65 ns of slew and
  the next buffer takes 1.21 ns at the slow corner (`signoff-12`,
  `runs/excerpts/signoff-12-soft-ready.txt`), so they
  arrive 1.1 ns after the other port registers. `soft_ready`'s path to them
  carries a 1.44 ns delay cell for its hold against that late clock. Moving
  them to new leaves broke `soft_ready`'s input setup by 1.39 ns (run
  `eco-6`), and that branch was not rebuilt.
- Antennas: 17 nets, 11 of them clock nets. Three rounds of diodes at the
  ECO stage's own global routes leave 18 nets there and 117 after detailed
  routing, since the detailed router did not keep many of the jumpers that
  the global router planned (308 nets with jumpers in run `signoff-9`). One
  round of diodes on the routed wires then places 470 diodes and routes in
  detail again. It takes the diodes that it gives clock nets off again and
  gives those nets their old guides back, because a round that kept them
  routed `core_clk`'s first tree net 4,900 um for 1,400 um and missed hold by
  0.39 ns (run `eco-19`). The clock nets whose diodes it took off are among
  the 17.
- Release 1.0 waits for SIGNOFF PASS.

Noticed and left alone: synthesis merged the six pages' write-data and
write-address staging registers into one register that drives all six
macros, so those 41 nets span the whole macro array (`runs/place-5.rst`).
The RTL is frozen and the merge is unchanged.

Also noticed and left alone: the staging registers of some SRAM read paths
stand far from their SRAM, so that the read path of `u_burst_ram_5` runs
through fourteen buffers in its half cycle (`runs/eco-17.rst`). Moving them
beside their SRAMs would change the placement under every stage.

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
| `make views` | The hand-off views in `build/barwon_bdm/handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of the three modes and the pin order, each read back; `make views-test` shows each read-back failing on a bad copy |
| `make place` | Synthesis through detailed placement, with the placement reports and picture |
| `make clock-report`, `make gray-report`, `make scan-enable-report`, `make outline-report` | The own timing and outline checks |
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
