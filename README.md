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

The picture shows met2 to met5 of the routed GDS of the third full pass (run
`signoff-3`, made by `flow/scripts/gds_picture.py`): the lanes, capture and
the estimator in their regions of the west strip, the engines filling the two
channels between the three rows of macros, `soft_out` in the ninth slot, and
the met4 and met5 power straps. The placement of the
frozen RTL with unit regions is in `doc/images/placement.png` (run `place-4`).

## Status

The design is **not signed off**. The RTL, the testbench, the reference model
and the flow from synthesis through clock trees, routing, repair, fill and GDS
are in place at full size, with the hand-off views and integration notes.
The last full sign-off is run `signoff-3` (commit `bedd617`, `FLOW_ECO=no`),
whose verdict is SIGNOFF OPEN: 25 checks pass, among them LVS, DRC and
routing, and the four that fail (antenna, slack, clocks, electrical) are on
the pending list. Against `signoff-2` it cut the slow clock pins from 2,463 to
167 and test-mode hold from -0.56 ns to -0.21 ns, and functional hold now
passes. The third pass (runs `cts-4` to `signoff-3`) found that slew repair,
after global routing (run `route-5`) and in the ECO stage on the routed
database (run `eco-2`), does not fit the rows above `u_burst_ram_2`, where
the buffer pool's read logic is packed against the macro edge. The flow now
leaves that repair out after global routing, and the ECO stage stops at
global routing on this layout, so setup, slew and capacitance stay
unrepaired on the routed database. Each figure below names its run, and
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
| Outline goals | die at most 6,450,000 um2, width over height 1.48 to 1.52 | die 3,103.8 x 2,075.2 um, 6,440,934 um2, 1.4957 | outline report, `place-4` |
| Outline | 1.5:1 at 46% | core 3,085.2 x 2,053.6 um (1.502:1) at 46.12% | floorplan rules, `place-4` |
| Unit regions | every unit in its region | 6 of 6 regions hold all their cells | floorplan rules, `place-4` |
| Setup at placement, ss_100C_1v60, ideal clocks | core_clk WNS no worse than -0.6 ns | +0.043 ns, TNS 0 | `place-4` |
| core_clk insertion, ss_100C_1v60 | 3.5 ns | 5.37 ns at best over three trees (missed) | `cts-2` |
| core_clk skew and insertion, ss / ff, placement parasitics | 0.6 ns and 3.5 ns | 1.44 / 0.57 ns and 5.38 / 2.16 ns (1.79 ns and 5.36 ns at ss in `cts-3`) | `cts-4` |
| Lane clock insertion, final database, ss / ff | 3.0 ns | at most 2.88 / 1.08 ns | `signoff-3` clock report |
| axi_clk mean insertion against core_clk's, final database, ss / ff | within 0.3 ns | 0.172 / 0.100 ns | `signoff-3` clock report |
| Register clock pins over 0.2 ns of slew at ss, placement parasitics | none over 150 ps at tt | 425, worst 0.31 ns (4,896 with gate copies of ten) | `cts-4` |
| Test-mode hold after repair, placement parasitics | 0 | capture +0.04 ns at the crossings before their extra 0.4 ns margin, crossing bound -0.09 ns | `cts-4` |
| Global-route overflow | 0 | 0 | `route-5` |
| Setup and hold on global-route parasitics | 0 | -2.23 ns (TNS -291.0 ns) and -0.07 ns before repair, -0.03 ns (TNS -0.06 ns) and +0.10 ns after, slew not repaired | `route-5` |
| Detailed routing | 0 violations | 0 after 14 iterations (15,689 after nine with slew repair at global routing in `route-3`) | `route-5` |
| ECO stage on the routed database | routes after its repair | global routing of the repaired netlist overflows 108 edges above `u_burst_ram_2` | `eco-2` |
| Full sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; antenna, slack, clocks and electrical open | `signoff-3` |
| LVS and DRC | clean | clean (89,159 m1.2 markers in `signoff-1`) | `signoff-3` |
| Setup, func, ss_100C_1v60, extracted | 0 | -1.48 ns on 186 endpoints, TNS -89.8 ns, no repair on the routed database (missed) | `signoff-3` |
| Hold, func, ff / tt | 0 | +0.051 ns / +0.102 ns | `signoff-3` |
| Hold, shift and capture, ss / tt | 0 | -0.21 ns on 5 lane-to-core endpoints / -0.28 ns on 6 (missed) | `signoff-3` |
| Slew and capacitance, ss_100C_1v60 | 1.0 ns and Liberty's | 3,511 and 102 misses, worst 4.69 ns, no ECO in this pass (missed) | `signoff-3` |
| Clock-pin slew at tt, port skew func / test | 150 ps, 0.5 ns / 1.5 ns | 167 pins up to 0.36 ns, 0.56 ns / 2.04 ns (missed) | `signoff-3` |
| Antennas | none | 448 nets, no rounds after detailed routing (missed) | `signoff-3` |
| Static IR drop, power | 3% | 0.58%, 206.6 mW | `signoff-3` |
| core_clk insertion and skew, final database, ss / ff | 3.5 ns and 0.6 ns | 6.28 / 2.25 ns and 2.34 / 0.77 ns (missed) | `signoff-3` clock report |
| Gray buses, both corners | 1.0 ns spread, 6.0 ns longest bit | pass, widest 0.81 ns, longest 5.11 ns | `signoff-3` Gray-bus report |
| Shift simulation (12 chains), four-state reset simulation | pass | pass on the final netlist | `signoff-3` |
| rtl check on the frozen RTL | pass | 7 of 8 items pass, and the eighth only asks to remove the pending row | clock-tree database of `cts-3` |
| Crossings and structure in func, shift and capture | pass | pass | clock-tree database of `cts-3` |
| Scan enable settling, final database, ss / ff | 20 ns | 10.32 / 3.65 ns | `signoff-3` |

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
  detailed routing with antenna repair, an ECO stage on the routed database
  (which stops at global routing on the current layout, run `eco-2`), fill
  and GDS.
- The hand-off views (`make views`), each read back by the tool that uses it,
  with the pin order and the integration notes (`doc/integration.rst`). They
  were built and read back from the database of run `signoff-1`.
- The sign-off configuration's modes, crossings, structure allowances and
  SRAM pin limits.
- The project's own checks, each with a failing case: floorplan, region and
  scan rules, outline and utilization, clock skew and insertion, the Gray-bus
  report, scan enable settling, the shift simulation and the four-state reset
  simulation.
- The third design review of the plan's changes, with the run that covers
  each case (`doc/design_review.rst`).

Open, each with a row in `signoff/pending`, figures from `signoff-3`:

- Placement of the buffer pool's read logic, the cause behind most of what
  follows. It sits in the 25 um bands that the engines' regions leave along
  the macro edges, packed in the rows above `u_burst_ram_2` where the six
  burst pages' read data and the broadcast write data meet. Slew repair
  after global routing kept detailed routing there from converging (run
  `route-5`: 74,766 violations at the first iteration without it against
  106,895 with it), and the ECO stage's repair on extracted parasitics
  overflowed global routing there (run `eco-2`). Synthesis also merged the
  six pages' write-data and write-address staging registers into one
  register that drives all six macros, so those 41 nets span the whole macro
  array. Three placement trials, a channel west of the macros, 40 um bands and
  the staging registers placed at their macro pins, are recorded in
  `runs/place-5.rst`. None clears the rows, and the last two overflow at
  global routing.
- Setup, slew and capacitance on the routed database: func setup -1.48 ns at
  the slow corner, worst inside the buffer pool's read mux (the SRAM read
  paths keep 1.74 ns or more, `runs/excerpts/signoff-3-worst-paths.txt`), and 3,511 slew and
  102 capacitance misses, all waiting for the repair that the rows above
  `u_burst_ram_2` cannot yet take.
- `core_clk` insertion and skew at the slow corner: 6.28 ns and 2.34 ns on
  the final database. Three trees were built and the best reached 5.37 ns
  against 3.5 ns on placement parasitics (run `cts-2`), because the tree
  builder's lower levels drive up to 0.57 pF at 0.6 ns to 0.8 ns a stage. A
  fourth tree with split last-level nets (run `cts-4`) cut the skew and left
  the insertion at 5.38 ns.
- The test clock's port skew, 2.04 ns against 1.5 ns, follows from that
  insertion: the lane trees may not pass 3.0 ns, and `core_clk`'s port
  registers arrive near 4.6 ns at the slow corner. The same gap leaves
  test-mode hold 0.21 ns short at the slow corner on five lane-to-core paths,
  after the delay cells of run `cts-4` took it from 0.56 ns.
- Clock-pin slew: 167 pins over 150 ps at the typical corner (2,463 in
  `signoff-2`), worst 0.36 ns on buffer pool staging registers, and
  `core_clk`'s port skew of 0.56 ns against 0.5 ns.
- Antennas: 448 nets, with one round at global routing and none after
  detailed routing, since the ECO stage's rounds wait for its routing.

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
