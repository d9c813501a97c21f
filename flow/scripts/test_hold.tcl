# Hold repair in a test mode

# Load the clock tree database with one test mode's constraints
# The flow's other stages read the functional constraints. This stage runs once with the shift and once with the capture constraints, each in a session of its own, because OpenSTA cannot hold two sets of port delays on one port.
source $::env(FLOW_SCRIPTS)/load.tcl
estimate_parasitics -placement
utl::info FLW 801 "Hold repair with $::env(SDC_FILE)"
report_worst_slack -min
report_tns -min

# Repair hold at both corners under the one test clock
# In capture the paths between lane and core registers are timed as paths of one clock, and in shift the scan outputs count from the test clock's mean arrival, so the lane trees' earlier arrival shows here alone.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_worst_slack -min
report_tns -min
report_worst_slack -max

write_db $::env(OUTPUT_DB)
