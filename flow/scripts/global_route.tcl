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

# Leave timing repair to the clock tree stage and to the ECO on the routed database
# repair_design and repair_timing on global-route parasitics made no progress in 20 to 25 minutes at 110,903 nets, so neither runs here.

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
