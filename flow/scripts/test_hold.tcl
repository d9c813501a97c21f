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
