# Barwon-BDM

Barwon-BDM is the burst synchronizer and coherent demodulator bank of an
MF-TDMA gateway receiver. It takes bursts of 8-bit I and Q samples from four
lane PHYs on their own recovered 25 MHz clocks, aligns the lanes, captures each
burst into SRAM pages, estimates its symbol timing and carrier frequency,
corrects and demaps it in one of two correction engines (QPSK, 8PSK or 16APSK)
and sends 6-bit LLRs to the LDPC decoder. It is one flat block, `barwon_bdm`,
in sky130hd with `core_clk` at 83.3 MHz (12.0 ns), eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, an AXI4-Lite register port on
`axi_clk`, and two modes, `func` and `shift`.

![Routed layout](doc/images/routed.png)

The picture shows met2 to met5 of the routed GDS of the first full pass (run
`signoff-1`, made by `make picture`): the lane, capture, estimator and register
logic in the west strip, the engines in the two channels between the three
rows of macros, and the met4 and met5 power straps.

## Status

The design is **not signed off**. This is the first full pass from RTL to
GDS, which finds the work of closure and is not expected to pass. The RTL,
the testbench, the reference model and the flow from synthesis through clock
trees, global routing, detailed routing, fill and GDS are in place at full
size. Each figure below names its run, and `runs/table.csv` gives the commit
each run was made from.

**RTL freeze** is declared at commit `06151ad`. Its one change from the RTL
of commit `cce041e` turns twelve unpacked arrays into packed ones, because the
sign-off `rtl` check could not pair their flops with the RTL's; the function
is unchanged and the bench, coverage and mutants give the same figures. The
layout runs `cts-1`, `route-1` and `signoff-1` were made from commit `5ed534d`,
whose RTL is that of `cce041e`. Later RTL changes need a reason from a report,
a review or a failing test.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained capacity, `bench_capacity_msps` | at least 100 Msamples/s | 115.3 | bench run `test=workload` |
| Testbench, twelve runs on the RTL | BENCH PASS each | 12 of 12 pass | `bench-2` |
| Mutants, all modules | 26 of 30 | 29 of 30 | `bench-2` |
| Mutants, control logic | 14 of 20 | 19 of 20 | `bench-2` |
| Coverage, lines and branches | the command's bars | 99.76% and 99.76%, pass | `bench-2` |
| Cells | about 35,000 planned, 1.5 x 70,000 logic cells | 102,524, size check passes | `synth-2` (open against the plan) |
| Outline | 1.5:1 at 46% | core 3,083.4 x 2,053.6 um (1.5015:1) at 46.09%, die 3,103.8 x 2,075.9 um | outline report on `place-3`'s floorplan |
| Scan chains | 12 by clock domain | 12, 9,822 flops, shift simulation passes on the placed netlist | `place-3` |
| Setup at placement, ss_100C_1v60, ideal clocks | core_clk WNS no worse than -0.6 ns | +0.005 ns, TNS 0 | `place-3` |
| core_clk skew and insertion, ss_100C_1v60 | 0.6 ns and 3.5 ns | 1.41 ns and 6.60 ns (missed) | `cts-1` |
| core_clk skew and insertion, ff_n40C_1v95 | 0.6 ns and 3.5 ns | 0.57 ns and 2.63 ns | `cts-1` |
| Lane clock skew and insertion, both corners | 0.5 ns and 3.0 ns | at most 0.29 ns and 2.12 ns | `cts-1` |
| axi_clk mean insertion against core_clk's | within 0.3 ns | 0.06 ns (ss), 0.11 ns (ff) | `cts-1` |
| Setup and hold after the tree, placement parasitics | 0 | +0.02 ns and +0.08 ns | `cts-1` |
| Global-route overflow | 0 | 0 | `route-1` |
| Setup and hold on global-route parasitics, no repair | 0 | -1.73 ns (TNS -138.7 ns) and -0.03 ns | `route-1` |
| Setup, func, ss_100C_1v60, extracted | 0 | -1.95 ns on 134 endpoints (missed) | `signoff-1` |
| Hold, func, ff_n40C_1v95, extracted | 0 | -0.017 ns on 2 endpoints (missed) | `signoff-1` |
| Hold, shift, extracted | 0 | -3.88 ns on 92 lane-to-core endpoints (missed) | `signoff-1` |
| Slew and capacitance | Liberty's and 1.0 ns | 3,585 slew and 99 capacitance misses at ss (missed) | `signoff-1` |
| Clock-pin slew at tt, port skew | 150 ps, 0.5 ns | 1.0 ns on 106 pins, 0.60 ns (missed) | `signoff-1` |
| Static IR drop | 3% | passes | `signoff-1` |
| Antennas | none | 6 nets (missed) | `signoff-1` |
| Router markers, opens, shorts | none | none | `signoff-1` |
| LVS | clean | met1 rails cross the SRAMs (missed) | `signoff-1` |
| DRC | clean | 89,159 m1.2 and 14 m1.7 markers (missed) | `signoff-1` |
| core_clk skew and insertion on the final database, ss / ff | 0.6 ns and 3.5 ns | 1.56 / 0.53 ns and 6.72 / 2.47 ns | `signoff-1` clock report |
| Gray buses, both corners | 1.0 ns spread, 6.0 ns longest bit | pass | `signoff-1` Gray-bus report |
| Full sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; antenna, drc, lvs, slack, clocks, electrical and record fail; rtl open | `signoff-1` |
| Bench on synthesized and final netlists, 4 starts each | BENCH PASS | 96 of 96 runs | `signoff-1` |
| Equivalence, structure, crossings | pass | pass | `signoff-1` |
| Shift simulation, four-state reset simulation, final netlist | pass | pass | `signoff-1` |

## What is closed and what is open

Closed in this state:

- The specification in `doc/`, the bit-exact reference model and its cases,
  the full RTL and the self-checking testbench (twelve runs, mutant and
  coverage bars met, coverage in CI).
- The constraints for `func` and `shift`, and the flow as scripted stages of
  `make`, each keyed on the content of its inputs: synthesis, floorplan, scan,
  power grid, taps, placement, stitching, repair, clock trees, global and
  detailed routing with antenna repair, fill and GDS. The hand-off views
  target (`make views`) is written but has not been run.
- The sign-off configuration's crossings, structure allowances and SRAM pin
  limits: structure, crossings and equivalence pass on the clock-tree database.
- The project's own checks, each with a failing case: floorplan and scan
  rules, outline and utilization, clock skew and insertion, the Gray-bus
  report, the shift simulation and the four-state reset simulation.

Open, each with a row in `signoff/pending` (the full run `signoff-1` gives
the figures):

- Size: 102,524 cells against the plan's 35,000. The demapper is 18,300 cells
  in each engine.
- The `core_clk` tree misses skew and insertion at the slow corner, and the
  leaves that drive SRAM clock pins have slow clock slews.
- Setup on extracted parasitics misses by 1.95 ns, and slew and capacitance
  are over their limits on nets that no repair after the clock tree reached.
  Both need an ECO on the routed database.
- Shift hold between the lane and core trees under the one test clock.
- Six antenna nets, and the standard-cell grid's met1 rails, which cross the
  SRAMs and fail LVS and DRC.
- `runs/signoff.csv` for the sign-off `record` check.
- The `rtl` check fails on the layout of the first full pass, whose RTL still
  had the unpacked arrays. The frozen RTL passed it on a clock-tree database,
  but no full pass of the frozen RTL exists yet.
- The scan capture race between lane and core clocks has no timing mode of its
  own (the locked limits name only `func` and `shift`).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the sky130A kit under `$PDK_ROOT`, and Python 3 with
NumPy and pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, rotation-table check, sign-off of lock, design, bench, mutants and coverage, the flow through scan stitching, the floorplan rules, the outline check, the failing cases of the own checks, and `signoff run --early` |
| `make signoff` | The flow to GDS, `signoff run signoff/barwon_bdm.toml` with every check, and every own check and its failing case. It takes hours |
| `make gds` | Every flow stage from synthesis to `build/barwon_bdm/final.gds` |
| `make views` | The hand-off views in `build/barwon_bdm/handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC (not yet run) |
| `make place` | Synthesis through detailed placement, with the placement reports and picture |
| `make clock-report`, `make gray-report`, `make outline-report` | The own timing and outline checks |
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
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Synthesis settings, settings by stage and the project's Tcl stages |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `scripts/` | The project's own checks, CI and sign-off drivers |
| `doc/` | Specification, plan and review table |
| `runs/` | Run table and run records |
