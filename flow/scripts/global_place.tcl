# Global placement

source $::env(FLOW_SCRIPTS)/load.tcl

# Place by wire length at the planned density
# The timing-driven mode repaired timing inside placement for over 40 minutes at this size without ending, so repair follows placement instead.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max

write_db $::env(OUTPUT_DB)
