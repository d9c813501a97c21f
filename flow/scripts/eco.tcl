# Timing ECO on the routed database

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/clock_nets.tcl

# Stop early if a setting is missing
foreach setting {ECO_SLOW_RULES ECO_FAST_RULES ECO_CUT_RESISTANCE ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_REPAIR_TNS
        ECO_ANTENNA_ROUNDS ECO_ANTENNA_MARGIN ECO_GRT_ANTENNA_ITERATIONS ECO_GRT_ANTENNA_MARGIN ECO_CHAIN_MIN_BUFFERS ECO_CHAIN_MAX_LOADS ECO_CHAIN_FANOUT ECO_CHAIN_BUFFER
        HOLD_SLACK_MARGIN DETAILED_ROUTE_END_ITERATION} {
    if {![info exists ::env($setting)]} {
        utl::error FLW 710 "$setting is not set, see flow/settings_eco.mk"
    }
}
set block [ord::get_db_block]
set outputs [file dirname $::env(OUTPUT_DB)]
set stage_start [clock seconds]

# Remove fill, if the database holds any
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
}
utl::info FLW 703 "$fillers filler cells removed"

# Measure timing and the electrical limits in the functional mode
# Every list of violators is written to a report, and the counts are returned for the table.
proc measure {label} {
    set figures [dict create]
    dict set figures setup_wns [sta::worst_slack -max -scene ss_100C_1v60]
    dict set figures setup_tns [sta::total_negative_slack -max -scene ss_100C_1v60]
    dict set figures setup_endpoints [sta::endpoint_violation_count max]
    dict set figures hold_wns_ss [sta::worst_slack -min -scene ss_100C_1v60]
    dict set figures hold_wns_ff [sta::worst_slack -min -scene ff_n40C_1v95]
    dict set figures hold_tns [sta::total_negative_slack -min]
    dict set figures hold_endpoints [sta::endpoint_violation_count min]
    dict set figures slew_pins [sta::max_slew_violation_count]
    dict set figures cap_pins [sta::max_capacitance_violation_count]
    report_check_types -max_slew -max_capacitance -violators -format end > $::env(REPORTS_DIR)/eco_electrical_$label.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock > $::env(REPORTS_DIR)/eco_setup_$label.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock > $::env(REPORTS_DIR)/eco_hold_$label.rpt
    utl::info FLW 705 [format "%s: setup %.3f ns (TNS %.2f ns, %d endpoints), hold %.3f ns at ss and %.3f ns at ff (%d endpoints), %d pins over the slew limit, %d over capacitance" \
        $label [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_endpoints] \
        [dict get $figures hold_wns_ss] [dict get $figures hold_wns_ff] [dict get $figures hold_endpoints] \
        [dict get $figures slew_pins] [dict get $figures cap_pins]]
    return $figures
}

# Count the violations in a router report
# A missing report means that the router did not finish, so it stops the stage.
proc router_violations {report} {
    if {![file exists $report]} {
        utl::error FLW 708 "No router violation report $report"
    }
    set report_file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $report_file]]
    close $report_file
    return $count
}

# Estimate every net from placement, then annotate the extracted parasitics over the estimates
# Repair then estimates only the nets that it changes from placement, and every other net keeps its extracted parasitics.
set start [clock seconds]
estimate_parasitics -placement
extract_corners $outputs/eco
set before [measure before]
set antennas_before [check_antennas]
set drc_before [router_violations $::env(REPORTS_DIR)/detail_route_drc.rpt]
step_done "Extraction and report before repair" $start

# Record every instance and the pins of every signal net
proc net_pins {block} {
    set pins_of_net [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set pins_of_net [$net getName] [lsort $pins]
    }
    return $pins_of_net
}
set start [clock seconds]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [net_pins $block]
step_done "Netlist record" $start

# Record the clock nets' route guides
# The stage routes every net again, and its global routing took core_clk's trunk net 2,600 um the long way where the clock tree stage's guides gave 718 um, so the tree arrived 0.9 ns late (run eco-7). The detailed router follows the guides, so each clock net that the stage leaves alone gets its old guides back before detailed routing.
set clock_guides [dict create]
foreach port {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    foreach net [clock_nets [[$block findBTerm $port] getNet]] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via_layer [$guide getViaLayer]
            lappend guides [list [$guide getLayer] $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set clock_guides [$net getName] $guides
    }
}
utl::info FLW 721 "Route guides of [dict size $clock_guides] clock nets recorded"

# Rebuild the buffer chains at failing setup endpoints as trees
# Slew repair after the clock tree strings the enable of a clock gate's copies through one buffer after another, eighteen deep in engine 0 (run signoff-4), and setup repair mends a path one net at a time, so it cannot shorten such a chain. Each chain's buffers are removed, and its loads get a tree of buffers clustered by location.
set start [clock seconds]

# Split a list of {x y item} into groups of at most limit, halving along the wider side
proc bisect {keyed limit} {
    if {[llength $keyed] <= $limit} {
        return [list $keyed]
    }
    set xs [lsort -real [lmap item $keyed {lindex $item 0}]]
    set ys [lsort -real [lmap item $keyed {lindex $item 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -real -index $axis $keyed]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# Find the chains of buffers that end at failing setup endpoints
# Walk back from each endpoint through the buffers that drive it, up to the first driver that is not a buffer.
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}
set chains [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set net [[sta::sta_to_db_pin [get_property $path_end endpoint]] getNet]
    set length 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        incr length
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL" && $length >= $::env(ECO_CHAIN_MIN_BUFFERS)} {
        dict set chains [$net getName] $length
    }
}
utl::info FLW 713 "[dict size $chains] buffer chains of $::env(ECO_CHAIN_MIN_BUFFERS) buffers or more end at failing setup endpoints"

# Take each chain's buffers off and give its loads a tree
set tree_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {root_name length} $chains {
    # Collect every buffer that the chain's nets drive, the side branches of the chain included
    set chain_buffers [dict create]
    set root [$block findNet $root_name]
    set driver [$root getFirstOutput]
    set driver_inst [[$driver getInst] getName]
    set driver_pin [[$driver getMTerm] getName]
    set nets [list $root]
    set loads 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} {
                incr loads
                continue
            }
            if {[dict exists $chain_buffers [$inst getName]]} continue
            dict set chain_buffers [$inst getName] 1
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    if {$loads > $::env(ECO_CHAIN_MAX_LOADS)} {
        utl::warn FLW 717 "$root_name: $loads loads behind [dict size $chain_buffers] buffers, more than $::env(ECO_CHAIN_MAX_LOADS), left as it is"
        continue
    }

    # Name every buffer to remove_buffers, since an empty or unmatched list removes every buffer in the design
    set names [dict keys $chain_buffers]
    if {[llength $names] == 0 || [llength [get_cells -quiet $names]] != [llength $names]} {
        utl::error FLW 716 "$root_name: chain buffers not found"
    }
    remove_buffers {*}$names

    # Find the driver's net again, since remove_buffers may keep a buffer's output net in place of its input net
    set root [[[$block findInst $driver_inst] findITerm $driver_pin] getNet]
    set root_name [$root getName]

    # Cluster the loads into leaves, then the leaves into branches
    set keyed {}
    foreach iterm [$root getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set load_count [llength $keyed]
    set level 0
    while {[llength $keyed] > $::env(ECO_CHAIN_FANOUT)} {
        set next {}
        set index 0
        foreach group [bisect $keyed $::env(ECO_CHAIN_FANOUT)] {
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach item $group {
                lassign $item x y pin
                incr sum_x $x
                incr sum_y $y
                lappend pins [get_pins $pin]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set name "${root_name}_tree_${level}_$index"
            # Take the buffer's name from insert_buffer, which appends a number to the name given
            set buffer [insert_buffer -buffer_cell $::env(ECO_CHAIN_BUFFER) -net [get_nets $root_name] -load_pins $pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net]
            lappend next [list $x $y [get_full_name $buffer]/A]
            incr index
            incr tree_buffers
        }
        set keyed $next
        incr level
    }
    utl::info FLW 714 "$root_name: [dict size $chain_buffers] chain buffers replaced by a tree of $level levels over $load_count loads"
}
utl::info FLW 715 "$tree_buffers tree buffers added"
step_done "Chain rebuild" $start

# Repair slew and capacitance with scan and test mode free
# The case analysis hides the scan enable and test mode nets from repair, and those nets reach every clock gate copy's test enable.
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
step_done "Slew and capacitance repair" $start

# Repair setup
set start [clock seconds]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS)
step_done "Setup repair" $start

# Repair hold with scan enable free, so that shift paths along the chains are repaired too
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
step_done "Hold repair" $start

# Remove the antenna diodes of the earlier stages
# They sit where the old routes needed them, and the global router's antenna repair does not add diodes to a net that has some (GRT-0243), so the new routes' antennas on 106 such nets stayed (run eco-4). The repair below places diodes for the new routes.
# The clock nets' diodes are recorded, to be put back with the clock nets' old guides.
set start [clock seconds]
set removed_diodes 0
set clock_diodes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    set net [[$inst findITerm DIODE] getNet]
    if {$net ne "NULL" && [dict exists $clock_guides [$net getName]]} {
        dict lappend clock_diodes [$net getName] [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    odb::dbInst_destroy $inst
    incr removed_diodes
}
utl::info FLW 719 "$removed_diodes antenna diodes removed, [dict size $clock_diodes] clock nets had some"
step_done "Diode removal" $start

# Legalize the new and resized cells only
# Every other placed cell is locked for the legalizer, so that routed neighbours stay where they are.
set start [clock seconds]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "Legalization" $start

# Find the cells that are new, resized or moved, and the removed ones
set changed_cells {}
set current_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set record [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set current_cells $name 1
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $record} {
        lappend changed_cells $inst
    }
}
set removed_cells 0
foreach name [dict keys $cells_before] {
    if {![dict exists $current_cells $name]} {
        incr removed_cells
    }
}
utl::info FLW 706 "[llength $locked] cells held in place, [llength $changed_cells] new, resized or moved, $removed_cells removed"

# Find every net whose pins changed or moved
set start [clock seconds]
set pins_after [net_pins $block]
set changed_nets [dict create]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] 1
        }
    }
}

utl::info FLW 707 "[dict size $changed_nets] nets changed"

# Take every wire off, so that the whole design is routed again from new guides
# Run eco-1 and the first run of this stage on the route-5 layout routed only the changed nets globally, around the other nets' guides, and allowed congestion. The 3,382 changed nets then overflowed 1,124 edges in the rows above u_burst_ram_2, and the detailed router still had 38 violations after 60 iterations. The global routing stage routes every net of this layout with no overflow, and its detailed routing converged in 14 iterations, so the stage now routes as those stages do.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
step_done "Wire removal" $start

# Route every net globally, with the capacities of the global routing stage
set start [clock seconds]
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

# Check that every changed net with two pins or more has guides
set unguided 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
        utl::warn FLW 711 "$name has no route guides"
        incr unguided
    }
}
if {$unguided > 0} {
    utl::error FLW 712 "$unguided changed nets have no route guides"
}
step_done "Global routing" $start

# Repair antennas on the new global routes
# Without this repair detailed routing inherits every antenna that the new routes make. Detailed routes differ from the global ones, so the repair works below each ratio by the margin set.
set start [clock seconds]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(ECO_GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(ECO_GRT_ANTENNA_MARGIN)
check_placement -verbose
set antennas_global [check_antennas]
utl::info FLW 720 "$antennas_global nets break an antenna rule on the global routes"
step_done "Antenna repair on global routes" $start

# Give each clock net whose pins the stage left alone its old guides and its old diodes
# Keeping the clock nets' diodes through the antenna repair stopped that repair with a crash in its diode placement (a first run of this stage), so they were removed above. A clock net that kept its cells takes back its old diodes at their old places, in place of any that the repair gave it for its new global route, since its detailed route follows the old guides. Without that, the 27 clock nets with diodes took new routes, and one level of core_clk's tree took 1.31 ns (run eco-10).
proc without_diodes {pins} {
    return [lsearch -all -inline -not -glob $pins */DIODE]
}
set start [clock seconds]
set moved_cells [dict create]
foreach inst $changed_cells {
    dict set moved_cells [$inst getName] 1
}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set restored 0
set restored_diodes 0
set old_diodes [dict create]
set pins_now [net_pins $block]
foreach name [dict keys $clock_guides] {
    if {![dict exists $pins_now $name]} continue
    set pins [without_diodes [dict get $pins_now $name]]
    if {$pins ne [without_diodes [dict get $pins_before $name]]} continue
    set moved 0
    foreach pin $pins {
        if {[dict exists $moved_cells [file dirname $pin]]} {
            set moved 1
        }
    }
    if {$moved} continue

    # Swap the repair's diodes on this net for the old ones
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "DIODE"} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[dict exists $clock_diodes $name]} {
        foreach record [dict get $clock_diodes $name] {
            lassign $record diode_name x y orient
            if {[$block findInst $diode_name] ne "NULL"} {
                set diode_name ${diode_name}_clock
            }
            set diode [odb::dbInst_create $block $diode_master $diode_name]
            $diode setOrient $orient
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            dict set old_diodes $diode_name 1
            incr restored_diodes
        }
    }
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach record [dict get $clock_guides $name] {
        lassign $record layer via_layer x_min y_min x_max y_max congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x_min $y_min $x_max $y_max] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
    incr restored
}
global_connect
utl::info FLW 722 "$restored of [dict size $clock_guides] clock nets take their old guides, with $restored_diodes old diodes"

# Legalize the old diodes only
# A cell placed since may stand where a diode stood, so the legalizer may move a diode by a few sites.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $old_diodes [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "Clock guide restore" $start

# Route in detail as the detailed routing stage does
proc route_details {} {
    detailed_route \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -or_seed 1 \
        -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
        -verbose 1
}
set start [clock seconds]
file delete $::env(REPORTS_DIR)/eco_drc.rpt
route_details
step_done "Detailed routing" $start

# Repair the antennas that routing left, and route again
set rounds 0
while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    set start [clock seconds]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    route_details
    incr rounds
    step_done "Antenna round $rounds" $start
}
set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt]

# Count the router's violations
set drc_after [router_violations $::env(REPORTS_DIR)/eco_drc.rpt]

# Write the routed database before extracting again
# The database must keep the router's own wires, and the parasitics of the first extraction are dropped from it.
odb::dbBlock_destroyParasitics $block [$block getNets]
write_db $::env(OUTPUT_DB)

# Extract again and report
set start [clock seconds]
extract_corners $outputs/eco
set after [measure after]
step_done "Extraction and report after repair" $start

# Print the table of figures before and after
set rows {
    setup_wns "Setup WNS at ss_100C_1v60 (ns)" %.3f
    setup_tns "Setup TNS at ss_100C_1v60 (ns)" %.2f
    setup_endpoints "Setup violating endpoints" %d
    hold_wns_ss "Hold WNS at ss_100C_1v60 (ns)" %.3f
    hold_wns_ff "Hold WNS at ff_n40C_1v95 (ns)" %.3f
    hold_tns "Hold TNS (ns)" %.2f
    hold_endpoints "Hold violating endpoints" %d
    slew_pins "Pins over the slew limit" %d
    cap_pins "Pins over the capacitance limit" %d
}
puts [format "%-34s %12s %12s" Figure Before After]
foreach {key title number} $rows {
    puts [format "%-34s %12s %12s" $title [format $number [dict get $before $key]] [format $number [dict get $after $key]]]
}
puts [format "%-34s %12d %12d" "Router violations" $drc_before $drc_after]
puts [format "%-34s %12d %12d" "Antenna nets" $antennas_before $antennas_after]
utl::info FLW 709 "ECO stage took [expr {([clock seconds] - $stage_start) / 60}] min"
