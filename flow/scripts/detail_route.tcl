# Detailed routing

source $::env(FLOW_SCRIPTS)/load.tcl

# Route on met1 to met5 along the global routes
# The layers come from set_routing_layers, since detailed_route's own layer options are deprecated.
proc route_details {} {
    detailed_route \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -or_seed 1 \
        -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt \
        -verbose 1
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
    utl::error FLW 601 "The database holds no global routes"
}
route_details

# Repair the antennas that routing left, and route again
# Each round ran the router over the whole design again at this size, 35 minutes and more, so the rounds are a setting and the ECO stage repairs antennas on its own reroute.
set rounds 0
while {[check_antennas] && $rounds < $::env(DETAILED_ROUTE_ANTENNA_ROUNDS)} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    route_details
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/detail_route_antennas.txt

write_db $::env(OUTPUT_DB)
