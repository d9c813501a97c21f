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

![Placement](doc/images/placement.png)

The picture shows the detailed placement of run `place-2`: the lane, capture,
estimator and register logic in the west strip, and the engines in the two
channels between the three rows of macros.

## Status

The design is **not signed off**. The RTL, the testbench, the reference model
and the flow through detailed placement are in place at full size. Placement
meets timing on ideal clocks, the cell count is over three times the plan's estimate, and no
clock tree, routing, GDS or full sign-off run exists yet. Each figure below
names its run; `runs/table.csv` gives the commit each run was made from. The
RTL has not changed since commit `cce041e`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained capacity, `bench_capacity_msps` | at least 100 Msamples/s | 115.3 | bench run `test=workload` |
| Testbench, twelve runs | BENCH PASS each | 12 of 12 pass | `signoff --only design,bench` |
| Mutants, all modules | 26 of 30 | 29 of 30 | `bench-1` |
| Mutants, control logic | 14 of 20 | 19 of 20 | `bench-1` |
| Cells | about 35,000 planned, 70,000 ceiling | 117,960 | `synth-1` (open) |
| Outline | 1.5:1 at 46% | 3,111 x 2,073 um core, 46.0% | `floorplan-1` |
| Scan chains | 12 by clock domain | 12, 9,822 flops | `place-1` |
| Setup at placement, func, ss_100C_1v60, ideal clocks | core_clk WNS no worse than -0.6 ns | +0.045 ns, TNS 0 | `place-2` |
| Hold at placement, ff_n40C_1v95, ideal clocks | 0 | +0.129 ns | `place-2` |
| Global-route overflow at placement | 0 | 0 (met1 39.9% used) | `place-2` |
| Setup and hold after the clock tree, skews, insertion, Gray buses, IR drop, DRC, LVS | the specification's | not run | open |

## What is closed and what is open

Closed in this state:

- The specification in `doc/`: the interface (ports, lane protocol, burst
  format, soft-bit word, registers, resets), the exact datapath arithmetic,
  the units and the plan with its budgets, and the review table.
- The bit-exact reference model, the burst generator and the committed test
  cases in `tests/cases/`, with the model's own tests.
- The full RTL and the self-checking testbench: all twelve runs pass, and
  the mutant bars are met (29 of 30 and 19 of 20).
- The constraints for `func` and `shift`, synthesis through
  OpenROAD-flow-scripts and the project's own stages (floorplan with the 3 x 3
  macro grid, scan insertion, power grid, taps, global placement, scan
  stitching, repair and detailed placement), and the floorplan and scan rule
  check. Placed timing meets the placement target on ideal clocks.

Open, each with a row in `signoff/pending` where it has a figure (as the
project's own items, since the sign-off groups that CI runs judge none of
them):

- Size: 117,960 cells against the plan's 35,000. Each correction engine is
  about 36,000 cells, most of it the 16APSK demapper.
- Timing beyond placement: the placed design meets setup and hold on ideal
  clocks with placement parasitics (run `place-2`), but no clock tree,
  extracted parasitics or OCV run exists yet, so the specification's timing
  targets are open.
- Page pool: at the full lane rate a run of long bursts followed by short ones
  can drop a burst with two or three engines. The interface now states the
  guard time that avoids it; the burst plan must respect it.
- The scan capture race between lane and core clocks has no timing mode of its
  own yet (the locked limits name only `func` and `shift`).
- Clock trees, routing, GDS, the hand-off views and the full sign-off run.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, the sky130A kit under `$PDK_ROOT`, and Python 3 with NumPy and
pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, rotation-table check, sign-off of lock, design, bench and mutants, the flow through global placement, the floorplan rules and their failing case, and `signoff run --early` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make check` | `signoff run signoff/barwon_bdm.toml --only lock,design,bench` |
| `make place` | Synthesis, floorplan, scan, power grid, taps, global placement, stitching, detailed placement and repair |

`build/` holds every result and is not committed. Each flow stage is keyed on
the content of its inputs, so a stage is redone only when they change.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | Reference model, burst generator, case generator, burst-flow model |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Synthesis settings and the project's Tcl stages |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `scripts/` | The project's own checks and CI steps |
| `doc/` | Specification, plan and review table |
| `runs/` | Run table and run records |
