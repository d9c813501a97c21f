#!/bin/bash
# Four-state reset simulation
set -u
cd "$(dirname "$0")/.."

# Netlist to simulate, or a database to write it from
# Icarus 13 cannot elaborate the RTL, because it rejects the variable indices into packed arrays
# in rtl/soft_out.sv, so the simulation runs on the synthesized netlist with the kit's cell models.
# The synthesized netlist holds scan_out low, so only a run on a database checks scan_out.
RESET_X_NETLIST=${RESET_X_NETLIST:-build/barwon_bdm/1_synth.v}
RESET_X_DB=${RESET_X_DB:-}
RESET_X_DIR=${RESET_X_DIR:-build/sims/reset_x}

# Core cycles checked after the last reset release, and the lane traffic
# RESET_X_BURST=1 sends one burst through capture, the estimator and an engine.
RESET_X_CYCLES=${RESET_X_CYCLES:-1000}
RESET_X_BURST=${RESET_X_BURST:-0}

RESET_X_TIMEOUT=${RESET_X_TIMEOUT:-1200}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp

fail() {
    echo "RESET X FAIL: $*"
    exit 1
}

# Check the tools and models
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for model in $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v $sram_model; do
    [ -f "$model" ] || fail "no cell model at $model"
done
mkdir -p "$RESET_X_DIR"

# Write the netlist from the database, when one is given
if [ -n "$RESET_X_DB" ]; then
    SHIFT_DB=$RESET_X_DB SHIFT_DIR=$RESET_X_DIR SHIFT_WRITE_ONLY=1 bash scripts/shift_sim.sh \
        || fail "no netlist could be written from $RESET_X_DB"
    netlist=$RESET_X_DIR/barwon_bdm.v
else
    netlist=$RESET_X_NETLIST
fi
[ -f "$netlist" ] || fail "no netlist at $netlist"

# Make a run-time copy of the SRAM model that Icarus reads
# The kit's model uses its memory array in a message before declaring it, which Icarus rejects,
# and prints every access. The copy declares the array first and is quiet. Its outputs are
# unknown from one unit after every clock edge until a read returns data, as the kit defines them.
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    "$sram_model" > "$RESET_X_DIR/sram_model.v"

# Compile the netlist with the kit's functional cell models
# Every flop takes one unit of delay from clock to Q and every gate none, which keeps the order of
# events at each clock edge without timing.
echo "Compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_x_tb -o "$RESET_X_DIR/reset_x.vvp" \
    "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$RESET_X_DIR/sram_model.v" \
    "$netlist" tb/reset_x_tb.sv > "$RESET_X_DIR/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -20 "$RESET_X_DIR/compile.log"
    fail "Icarus could not compile the netlist (see $RESET_X_DIR/compile.log)"
fi

# Reset, release and check every control output at every core_clk edge
traffic=""
if [ "$RESET_X_BURST" = 1 ]; then
    traffic=+burst
fi
echo "Simulating $RESET_X_CYCLES core_clk cycles after reset"
timeout "$RESET_X_TIMEOUT" vvp -n "$RESET_X_DIR/reset_x.vvp" +cycles="$RESET_X_CYCLES" $traffic 2>&1 \
    | tee "$RESET_X_DIR/reset_x.log"
status=${PIPESTATUS[0]}
if [ $status -eq 124 ]; then
    fail "the simulation ran past $RESET_X_TIMEOUT s"
fi
if [ $status -ne 0 ] || ! grep -q "^RESET X PASS" "$RESET_X_DIR/reset_x.log"; then
    echo "RESET X FAIL: a control output of $netlist is unknown after reset"
    exit 1
fi
echo "RESET X PASS: $netlist"
