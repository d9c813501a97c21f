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
# The SRAM views' inputs carry a gate area in the run-time LEF copy, so that their nets are repaired too. Routed wires run longer than their global routes, so the repair keeps a wide margin below each ratio: with 30% six nets still broke the met4 side-area ratio after detailed routing.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/global_route_antennas.txt

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUTPUT_DB)
