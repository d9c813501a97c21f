# Placement reports

source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# Report the worst paths of each clock at the slow corner
set clocks {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
foreach clock $clocks {
    report_checks -path_delay max -scenes ss_100C_1v60 -path_group $clock -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/timing_$clock.txt
}
report_checks -path_delay max -scenes ss_100C_1v60 -path_group "path delay" -group_path_count 10 -digits 3 > $reports/timing_crossings.txt
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 5 -digits 3 > $reports/timing_hold_fast.txt

# Name the unit of a pin, or top for ports and top-level cells
proc unit {pin} {
    set parts [split [get_full_name $pin] /]
    if {[llength $parts] > 2} {
        return [lindex $parts 0]
    }
    return top
}

# List the worst core_clk paths, and the worst of each pair of start and end units
set worst [open $reports/worst_core_paths.txt w]
set pairs [open $reports/worst_unit_pairs.txt w]
puts $worst "slack_ns start_unit end_unit start end"
puts $pairs "slack_ns start_unit end_unit start end"
set seen {}
set listed 0
foreach path_end [find_timing_paths -path_delay max -scenes ss_100C_1v60 -path_group core_clk -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set line "[format %.3f [get_property $path_end slack]] [unit $start] [unit $end] [get_full_name $start] [get_full_name $end]"
    if {[incr listed] <= 200} {
        puts $worst $line
    }
    if {![dict exists $seen "[unit $start] [unit $end]"]} {
        dict set seen "[unit $start] [unit $end]" 1
        puts $pairs $line
    }
}
close $worst
close $pairs

# Summarize slack, area and cells
set summary [open $reports/summary.txt w]
foreach clock $clocks {
    set paths [find_timing_paths -path_delay max -scenes ss_100C_1v60 -path_group $clock -group_path_count 1]
    if {[llength $paths]} {
        puts $summary "setup_slack_${clock}_ns [format %.3f [get_property [lindex $paths 0] slack]]"
    }
}
puts $summary "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
            incr cells
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "area_um2 [format %.0f [expr {$cell_area + $macro_area}]]"
puts $summary "core_area_um2 [format %.0f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"

# Estimate congestion by a global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
tee -file $reports/global_route.txt [list global_route -allow_congestion -verbose]
set route_report [open $reports/global_route.txt]
set overflow unknown
regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read $route_report] -> overflow
close $route_report
puts $summary "overflow $overflow"
close $summary

# List the outline, blockages, pins and cells for the picture, in um
set listing [open $::env(OUTPUT_DB) w]
proc box_line {kind name box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return "$kind $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
puts $listing [box_line die barwon_bdm [$block getDieArea]]
foreach blockage [$block getBlockages] {
    puts $listing [box_line blockage soft [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        puts $listing [box_line pin [$bterm getName] [$bpin getBBox]]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $listing [box_line macro [$inst getName] [$inst getBBox]]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set parts [split [$inst getName] /]
        set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
        puts $listing [box_line cell $unit [$inst getBBox]]
    }
}
close $listing
