# Repair on global-route parasitics

source $::env(FLOW_SCRIPTS)/load.tcl

# Set the routing layers and capacities of the global routing stage
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
if {![grt::have_routes]} {
    utl::error FLW 611 "The database holds no global routes"
}

# Report before repair
estimate_parasitics -global_routing
utl::info FLW 612 "Before repair on global-route parasitics"
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair setup and hold, rerouting only the nets that change
# The passes are bounded, because on global-route parasitics the resizer made no progress for 20 minutes at this size when left unbounded. The ECO stage on the routed database repairs the rest on extracted parasitics.
# Slew and capacitance are left to the ECO stage. Repairing them here resized 1,027 cells and buffered 490 nets of run route-3, and detailed routing then began at 106,895 violations against 74,766 without that repair, and did not converge.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS) -max_passes $::env(GRT_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# Report the antennas that detailed routing must repair
# A round of repair here would reroute for 20 minutes or more, and the detailed routing stage repairs antennas on its own wires.
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.txt

# Report after repair
estimate_parasitics -global_routing
utl::info FLW 613 "After repair on global-route parasitics"
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $::env(OUTPUT_DB)
