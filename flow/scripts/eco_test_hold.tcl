# Test-mode hold repair on the routed database

# Load the routed database with one test mode's constraints
# This stage runs once with the shift and once with the capture constraints, each in a session of its own, ahead of the timing ECO. The test-mode hold repair before routing works on placement parasitics, and 3 endpoints between lane and core registers still missed hold by up to 0.091 ns at ff_n40C_1v95 at sign-off (run signoff-6).
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
foreach setting {ECO_SLOW_RULES ECO_FAST_RULES ECO_CUT_RESISTANCE ECO_TEST_HOLD_MARGIN} {
    if {![info exists ::env($setting)]} {
        utl::error FLW 730 "$setting is not set, see flow/settings_eco.mk"
    }
}
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(SDC_FILE)]]
set stage_start [clock seconds]

# Report hold at both corners
proc report_hold {label} {
    utl::info FLW 731 [format "%s: hold %.3f ns at ss_100C_1v60 and %.3f ns at ff_n40C_1v95, %d endpoints, setup %.3f ns" $label \
        [sta::worst_slack -min -scene ss_100C_1v60] [sta::worst_slack -min -scene ff_n40C_1v95] \
        [sta::endpoint_violation_count min] [sta::worst_slack -max -scene ss_100C_1v60]]
}

# Estimate every net from placement, then annotate the extracted parasitics over the estimates
estimate_parasitics -placement
extract_corners [file dirname $::env(OUTPUT_DB)]/eco_$mode
report_hold "$mode before repair"
report_checks -path_delay min -group_path_count 5 -format full_clock > $::env(REPORTS_DIR)/eco_${mode}_hold_before.rpt

# Bound the paths between lane and core registers as the functional constraints do
# Under the one test clock these crossings are ordinary paths, and hold repair would delay them past the 6.0 ns that func allows them, the Gray buses included.
set core_registers [clock_registers core_clk]
foreach lane {0 1 2 3} {
    set lane_registers [clock_registers lane_clk$lane]
    set_max_delay 6.0 -ignore_clock_latency -from $lane_registers -to $core_registers
    set_max_delay 6.0 -ignore_clock_latency -from $core_registers -to $lane_registers
}

# Record every instance
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}

# Repair hold at both corners
set start [clock seconds]
repair_timing -hold -hold_margin $::env(ECO_TEST_HOLD_MARGIN)
step_done "Hold repair in $mode" $start

# Legalize the new cells only
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend new_cells $inst
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 732 "[llength $new_cells] cells added in $mode"

# Take the wires off the nets of the new cells
# The timing ECO routes every net again. A wire left on a net whose loads moved to a new buffer would be extracted against the wrong pins in the next session.
set cleared 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
}
utl::info FLW 733 "$cleared wires taken off"

# Extract again, report and write
odb::dbBlock_destroyParasitics $block [$block getNets]
estimate_parasitics -placement
extract_corners [file dirname $::env(OUTPUT_DB)]/eco_$mode
report_hold "$mode after repair"
report_checks -path_delay min -group_path_count 5 -format full_clock > $::env(REPORTS_DIR)/eco_${mode}_hold_after.rpt
odb::dbBlock_destroyParasitics $block [$block getNets]
write_db $::env(OUTPUT_DB)
utl::info FLW 734 "Test-mode hold repair in $mode took [expr {([clock seconds] - $stage_start) / 60}] min"
