# Repair and detailed placement

source $::env(FLOW_SCRIPTS)/load.tcl
estimate_parasitics -placement

# Release the unit regions once global placement has used them
# The legalizer crashed in its region pass on a cell padded beside a fence (DPL, checkPadding), and repair buffers join no region, so the units stay where global placement put them and the legalizer moves cells only locally.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Repair slew, capacitance and fanout at both corners and in both modes
# Scan enable and test mode are released for this step, so that their nets are buffered for shift, and held again for timing repair.
# Repair to 30% below the slew limit and 20% below capacitance, since placement estimates run low at the slow corner.
# On the routed database of run route-5, 22 pins broke the slew limit on placement estimates against 3,511 on extracted parasitics, and driver slews rose by 7% to 10% at the median and 30% at the tenth percentile from the top.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legalize
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Repair setup at both corners
# Hold waits for the clock tree, since ideal clocks show none of the lane insertion that hold must cover.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
