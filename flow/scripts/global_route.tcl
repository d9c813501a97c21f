# Global routing, repair and antennas

source $::env(FLOW_SCRIPTS)/load.tcl

# Route globally on met1 to met5, with the clocks from met3
# Reducing the lower layers' capacity spreads the wiring, which shortens detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 $::env(GRT_MET1_ADJUSTMENT)
set_global_routing_layer_adjustment met2 $::env(GRT_MET2_ADJUSTMENT)
set_global_routing_layer_adjustment met3-met5 $::env(GRT_UPPER_ADJUSTMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with scan enable free
# Slew and capacitance were repaired at placement and after the tree. repair_design on routed parasitics made no progress on any of 110,903 nets in 20 minutes, so it is not run here.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# Repair antennas by diodes
# The SRAM views' inputs carry a gate area in the run-time LEF copy, so that their nets are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/global_route_antennas.txt

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUTPUT_DB)
