#!/bin/bash
# Scan shift simulation
set -u
cd "$(dirname "$0")/.."

# Database, work folder, and a netlist to simulate in place of the one written from the database
SHIFT_DB=${SHIFT_DB:-build/barwon_bdm/final.odb}
SHIFT_DIR=${SHIFT_DIR:-build/sims/shift}
SHIFT_NETLIST=${SHIFT_NETLIST:-}

# Stop once the netlist and the chain lists are written, when SHIFT_WRITE_ONLY is 1
SHIFT_WRITE_ONLY=${SHIFT_WRITE_ONLY:-0}

SHIFT_TIMEOUT=${SHIFT_TIMEOUT:-1800}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp

fail() {
    echo "SHIFT FAIL: $*"
    exit 1
}

# Check the tools and inputs
for tool in openroad iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$SHIFT_DB" ] || fail "no database at $SHIFT_DB"
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for model in $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v $sram_model; do
    [ -f "$model" ] || fail "no cell model at $model"
done
mkdir -p "$SHIFT_DIR"

# Write the netlist and trace the chains in the database
# The trace follows each scan_in port through buffers to an SCD pin, then each flop's Q the same
# way, until it reaches the chain's scan_out port. Every scan flop must lie on exactly one chain.
cat > "$SHIFT_DIR/chains.tcl" << 'EOF'
read_db $::env(SHIFT_DB)
set block [ord::get_db_block]

# Leave out the cells without a function
set physical {}
foreach library [[$block getDataBase] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(tapvpwrvgnd|decap|fill|lpflow_decapkapwr)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SHIFT_DIR)/barwon_bdm.v
puts "netlist written to $::env(SHIFT_DIR)/barwon_bdm.v"

# Find the scan flops, or the chain's own scan_out port, that a net reaches through buffers
# The last flop of a chain reaches scan_out through the AND gate with scan enable that stitching adds.
proc scan_loads {net port} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                lappend found port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sky130_fd_sc_hd__sdfxtp_* $master]} {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found $inst
                }
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master] || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Trace each chain and list it
set clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
set chain_list [open $::env(SHIFT_DIR)/chains.txt w]
set order_list [open $::env(SHIFT_DIR)/chain_order.txt w]
set on_chains 0
set broken 0
set most [llength [$block getInsts]]
for {set chain 0} {$chain < 12} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        set found [scan_loads $net "scan_out\[$chain\]"]
        if {[llength $found] != 1} {
            puts "chain $chain: after $length flops the scan path reaches [llength $found] scan inputs or ports, not one"
            incr broken
            break
        }
        if {$found eq "port"} break
        incr length
        puts $order_list "$chain $length [string map {\\ {}} [$found getName]]"
        set net [[$found findITerm Q] getNet]
        if {$length > $most} {
            puts "chain $chain: the scan path loops"
            incr broken
            break
        }
    }
    puts "chain $chain on [lindex $clocks $chain]: $length flops"
    puts $chain_list "$chain [lindex $clocks $chain] $length"
    incr on_chains $length
}
close $chain_list
close $order_list

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "$scan_flops scan flops, $on_chains on the chains"
if {$broken || $on_chains != $scan_flops} {
    puts "CHAINS BROKEN"
    exit 1
}
puts "CHAINS TRACED"
EOF

echo "Tracing the chains of $SHIFT_DB"
SHIFT_DB=$SHIFT_DB SHIFT_DIR=$SHIFT_DIR openroad -exit -no_init -threads 4 "$SHIFT_DIR/chains.tcl" \
    > "$SHIFT_DIR/chains.log" 2>&1
status=$?
grep -E "^chain |scan flops|netlist written" "$SHIFT_DIR/chains.log"
if [ $status -ne 0 ] || ! grep -q "^CHAINS TRACED" "$SHIFT_DIR/chains.log"; then
    tail -5 "$SHIFT_DIR/chains.log"
    fail "the chains in $SHIFT_DB could not be traced (see $SHIFT_DIR/chains.log)"
fi
if [ "$(wc -l < "$SHIFT_DIR/chains.txt")" -ne 12 ]; then
    fail "the chain list $SHIFT_DIR/chains.txt does not hold 12 chains"
fi
if [ "$SHIFT_WRITE_ONLY" = 1 ]; then
    echo "netlist and chain lists written to $SHIFT_DIR"
    exit 0
fi

# Make a run-time copy of the SRAM model that Icarus reads
# The kit's model uses its memory array in a message before declaring it, which Icarus rejects,
# and prints every access. The copy declares the array first and is quiet.
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    "$sram_model" > "$SHIFT_DIR/sram_model.v"

# Compile the netlist with the kit's functional cell models
# Every flop takes one unit of delay from clock to Q while the clock tree and the clock gates take
# none, so a flop behind more clock buffers never sees its neighbour's new value.
netlist=${SHIFT_NETLIST:-$SHIFT_DIR/barwon_bdm.v}
[ -f "$netlist" ] || fail "no netlist at $netlist"
echo "Compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s shift_tb -o "$SHIFT_DIR/shift.vvp" \
    "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$SHIFT_DIR/sram_model.v" \
    "$netlist" tb/shift_tb.sv > "$SHIFT_DIR/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -20 "$SHIFT_DIR/compile.log"
    fail "Icarus could not compile the netlist (see $SHIFT_DIR/compile.log)"
fi

# Shift the pattern through every chain
echo "Simulating, about five minutes"
timeout "$SHIFT_TIMEOUT" vvp -n "$SHIFT_DIR/shift.vvp" +chains="$SHIFT_DIR/chains.txt" 2>&1 | tee "$SHIFT_DIR/shift.log"
status=${PIPESTATUS[0]}
if [ $status -eq 124 ]; then
    fail "the simulation ran past $SHIFT_TIMEOUT s"
fi
passed_chains=$(grep -c "^chain .*: PASS" "$SHIFT_DIR/shift.log")
if [ $status -ne 0 ] || [ "$passed_chains" -ne 12 ] || ! grep -q "^SHIFT PASS" "$SHIFT_DIR/shift.log"; then
    echo "SHIFT FAIL: $passed_chains of 12 chains shift correctly in $netlist"
    exit 1
fi
echo "SHIFT PASS: 12 chains shift correctly in $netlist"
