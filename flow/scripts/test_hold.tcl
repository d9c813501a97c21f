# Hold repair in a test mode

# Load the clock tree database with one test mode's constraints
# The flow's other stages read the functional constraints. This stage runs once with the shift and once with the capture constraints, each in a session of its own, because OpenSTA cannot hold two sets of port delays on one port.
source $::env(FLOW_SCRIPTS)/load.tcl
estimate_parasitics -placement
utl::info FLW 801 "Hold repair with $::env(SDC_FILE)"
report_worst_slack -min
report_tns -min

# Bound the paths between lane and core registers as the functional constraints do
# Under the one test clock these crossings are ordinary paths, and hold repair would delay them past the 6.0 ns that func allows them, the Gray buses included. Hold is repaired here only as far as that bound leaves room, since repair_timing does not break a maximum delay to mend hold. What remains shows in the sign-off's test modes.
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
set core_registers [clock_registers core_clk]
foreach lane {0 1 2 3} {
    set lane_registers [clock_registers lane_clk$lane]
    set_max_delay 6.0 -ignore_clock_latency -from $lane_registers -to $core_registers
    set_max_delay 6.0 -ignore_clock_latency -from $core_registers -to $lane_registers
    utl::info FLW 802 "lane_clk$lane: [llength $lane_registers] registers bounded against [llength $core_registers] core_clk registers"
}

# Ask for more hold at the core registers that the lane registers reach
# From placement parasitics to extraction the core tree's arrival grew by 0.7 ns in run signoff-2 and the lane trees' did not, so these crossings went from +0.10 ns of test-mode hold here to -0.56 ns at sign-off. The extra uncertainty sits on those registers' clock pins alone, since hold elsewhere in the test modes moves as func's does.
set all_lane_registers {}
foreach lane {0 1 2 3} {
    lappend all_lane_registers {*}[clock_registers lane_clk$lane]
}
set crossing_clock_pins [dict create]
set crossing_registers [dict create]
foreach path [find_timing_paths -from $all_lane_registers -to $core_registers -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set register [get_cells -of_objects [get_property $path endpoint]]
    dict set crossing_clock_pins [get_full_name $register] [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
    dict set crossing_registers [get_full_name $register] $register
}
set crossing_uncertainty [expr {0.05 + $::env(TEST_HOLD_CROSSING_MARGIN)}]
set_clock_uncertainty -hold $crossing_uncertainty [dict values $crossing_clock_pins]
utl::info FLW 803 "[dict size $crossing_clock_pins] core registers reached from lane registers hold to $crossing_uncertainty ns of uncertainty"

# Delay the aligner's head registers at their data pins
# Each head register takes one of eight elastic-buffer words through a mux, and hold repair buffered every word's own branch, up to 3.6 ns on one path, until the functional bound stopped it with 1.2 ns still missing (run cts-4). Delay cells at the data pin serve all eight words at once. The synchronizers' first stages get none here, since the Gray buses' longest bit must stay within 6.0 ns.
# The shift stage inserts them, and the capture stage finds them in place. The tool puts each into the head register's module and numbers its name.
set delay_cells 0
set placed_delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *head_delay_* [$inst getName]]} {
        incr placed_delay_cells
    }
}
dict for {name register} $crossing_registers {
    if {$placed_delay_cells > 0 || ![string match *head_register* $name]} continue
    for {set stage 0} {$stage < $::env(TEST_HOLD_HEAD_DELAYS)} {incr stage} {
        set data_pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
        insert_buffer -buffer_cell $::env(TEST_HOLD_DELAY_CELL) -load_pins $data_pin \
            -buffer_name head_delay_$delay_cells -net_name head_delay_net_$delay_cells
        incr delay_cells
    }
}
utl::info FLW 804 "$delay_cells delay cells added at the head registers' data pins, $placed_delay_cells in place"
estimate_parasitics -placement
report_worst_slack -max

# Repair hold at both corners under the one test clock
# In capture the paths between lane and core registers are timed as paths of one clock, and in shift the scan outputs count from the test clock's mean arrival, so the lane trees' earlier arrival shows here alone.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_worst_slack -min
report_tns -min
report_worst_slack -max

write_db $::env(OUTPUT_DB)
