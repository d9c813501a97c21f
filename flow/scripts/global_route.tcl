# Global routing, repair and antennas

source $::env(FLOW_SCRIPTS)/load.tcl

# Route globally on met1 to met5, with the clocks from met3
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Leave timing repair to the clock tree stage and to the ECO on the routed database
# repair_design and repair_timing on global-route parasitics made no progress in 20 to 25 minutes at 110,903 nets, so neither runs here.

# Repair antennas by jumpers and diodes
# The SRAM views' inputs carry a gate area in the run-time LEF copy, so that their nets are repaired too. A margin of 50% found 2,822 nets at the first round, and each round took 20 to 30 minutes to reroute at this size, so one round at 30% mends the bulk and detailed routing repairs the rest.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/global_route_antennas.txt

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUTPUT_DB)
