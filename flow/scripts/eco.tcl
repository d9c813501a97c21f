# Timing ECO on the routed database

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/clock_nets.tcl

# Stop early if a setting is missing
foreach setting {ECO_SLOW_RULES ECO_FAST_RULES ECO_CUT_RESISTANCE ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_REPAIR_TNS
        ECO_ANTENNA_ROUNDS ECO_ANTENNA_MARGIN ECO_GRT_ANTENNA_ITERATIONS ECO_GRT_ANTENNA_MARGIN ECO_CHAIN_MIN_BUFFERS ECO_CHAIN_MAX_LOADS ECO_CHAIN_FANOUT ECO_CHAIN_BUFFER ECO_SKEW_LAUNCH_SLACK ECO_SKEW_BUFFER ECO_SKEW_SECOND_SLACK ECO_GLOBAL_REPAIR ECO_CLOCK_SPLIT_SLEW ECO_CLOCK_SPLIT_SPAN ECO_GRT_HOLD_MARGIN ECO_LENGTH_SLACK ECO_ROUTE_REPEATER_SPACING ECO_ROUTE_REPEATER_CLEARANCE ECO_ROUTE_REPEATER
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

# Record the pins of every signal net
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

# Record every instance's master and place
proc cell_record {block} {
    set record [dict create]
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $record
}

# Legalize the cells that are new or resized since a record
# Every other placed cell is locked for the legalizer, so that routed neighbours stay where they are. The count of locked cells is returned.
proc legalize_new {block record} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $record $name]} continue
        if {[lindex [dict get $record $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return [llength $locked]
}

# Record every instance and net
set start [clock seconds]
set cells_before [cell_record $block]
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

# Buffer the long detours of routed nets
# Nets between the two logic channels cross a macro row, and their routes ran up to 2,800 um around it for 460 um between the pins (run eco-11). Their loads saw up to 2.6 ns of slew, while slew repair, which buffers along the Steiner tree of the pins, saw short nets and put its buffers over the macros. Each such net gets repeaters along the tree of its old route, off the macros.
set start [clock seconds]

# Read the nets over the slew limit from a report of the measure step, once each
# The report must hold every pin that the count gives, or the step stops.
proc slew_nets {label expected} {
    set report_name $::env(REPORTS_DIR)/eco_electrical_$label.rpt
    set report_file [open $report_name]
    set section ""
    set slew_pins {}
    foreach line [split [read $report_file] "\n"] {
        if {$line eq "max slew" || $line eq "max capacitance"} {
            set section $line
            continue
        }
        if {$section eq "max slew" && [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
            lappend slew_pins $pin_name
        }
    }
    close $report_file
    if {[llength $slew_pins] != $expected} {
        utl::error FLW 735 "[llength $slew_pins] slew pins read from $report_name, $expected counted"
    }

    set nets [dict create]
    set unknown_pins 0
    foreach pin_name $slew_pins {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {[llength $pin] != 1} {
            incr unknown_pins
            continue
        }
        set net [get_nets -of_objects $pin]
        dict set nets [[sta::sta_to_db_net $net] getName] $net
    }
    utl::info FLW 736 "$label: [dict size $nets] nets over the slew limit, $unknown_pins report pins not found"
    return $nets
}
set slew_nets [slew_nets before [dict get $before slew_pins]]

# Collect the macros' outlines, widened by a clearance
set clearance [expr {$::env(ECO_ROUTE_REPEATER_CLEARANCE) * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
proc over_macro {x y boxes} {
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return 1
        }
    }
    return 0
}

# Join segments into a graph of points
# Segments are joined where their points meet, and a segment is split where another one ends on it.
proc join_segments {segments points} {
    set edges [dict create]
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set on_segment {}
        dict for {point unused} $points {
            lassign $point x y
            if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                lappend on_segment [list $x $y [expr {abs($x - $x1) + abs($y - $y1)}]]
            }
        }
        set on_segment [lsort -integer -index 2 $on_segment]
        for {set index 1} {$index < [llength $on_segment]} {incr index} {
            lassign [lindex $on_segment [expr {$index - 1}]] xa ya
            lassign [lindex $on_segment $index] xb yb
            set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
            dict lappend edges "$xa $ya" [list "$xb $yb" $length]
            dict lappend edges "$xb $yb" [list "$xa $ya" $length]
        }
    }
    return $edges
}

# Build the graph of a net's routed wire
# The detailed router writes each segment as a path of its own, so its segments are joined, and so are the points on each pin.
proc wire_graph {db_net} {
    set segments {}
    set points [dict create]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$db_net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        dict set points "$x $y" 1
        while {[$iterator getNextShape $path_shape]} {
            set point [odb::dbWirePathShape_point_get $path_shape]
            set next_x [$point getX]
            set next_y [$point getY]
            dict set points "$next_x $next_y" 1
            if {$next_x != $x || $next_y != $y} {
                lappend segments [list $x $y $next_x $next_y]
            }
            set x $next_x
            set y $next_y
        }
    }
    set edges [join_segments $segments $points]

    # Join the points on each pin, since a route may leave a pin at another place than it enters
    foreach iterm [$db_net getITerms] {
        set box [$iterm getBBox]
        set on_pin {}
        dict for {point unused} $edges {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend on_pin $point
            }
        }
        foreach first [lrange $on_pin 0 end-1] second [lrange $on_pin 1 end] {
            dict lappend edges $first [list $second 0]
            dict lappend edges $second [list $first 0]
        }
    }
    return $edges
}

# Build the graph of a net's global route
# Each guide covers a row or a column of routing cells on one layer, so it becomes the segment between the centres of its end cells. A via's guide covers one cell and becomes a point there.
proc guide_graph {db_net} {
    set segments {}
    set points [dict create]
    foreach guide [$db_net getGuides] {
        set box [$guide getBox]
        set half [expr {min([$box dx], [$box dy]) / 2}]
        if {[$box dx] >= [$box dy]} {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set segment [list [expr {[$box xMin] + $half}] $y [expr {[$box xMax] - $half}] $y]
        } else {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set segment [list $x [expr {[$box yMin] + $half}] $x [expr {[$box yMax] - $half}]]
        }
        lassign $segment x1 y1 x2 y2
        dict set points "$x1 $y1" 1
        dict set points "$x2 $y2" 1
        if {$x1 != $x2 || $y1 != $y2} {
            lappend segments $segment
        }
    }
    return [join_segments $segments $points]
}

# Find the graph's point nearest to a place
proc nearest_point {edges x y} {
    set nearest ""
    set nearest_distance 0
    dict for {point unused} $edges {
        lassign $point point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $point
            set nearest_distance $distance
        }
    }
    return $nearest
}

# Find the shortest routed distance from the source to every point, and each point's parent
proc route_tree {edges source} {
    set distance [dict create $source 0]
    set parent [dict create]
    set open [dict create $source 0]
    set done [dict create]
    while {[dict size $open] > 0} {
        set best ""
        dict for {point length} $open {
            if {$best eq "" || $length < $best_length} {
                set best $point
                set best_length $length
            }
        }
        dict unset open $best
        dict set done $best 1
        foreach edge [dict get $edges $best] {
            lassign $edge neighbour length
            if {[dict exists $done $neighbour]} continue
            set through [expr {$best_length + $length}]
            if {![dict exists $distance $neighbour] || $through < [dict get $distance $neighbour]} {
                dict set distance $neighbour $through
                dict set parent $neighbour $best
                dict set open $neighbour $through
            }
        }
    }
    return [list $distance $parent]
}

# Find the point at a distance along the tree path from the source to a point
proc point_on_path {distance parent point at} {
    while {[dict exists $parent $point]} {
        set upper [dict get $parent $point]
        set upper_distance [dict get $distance $upper]
        if {$at >= $upper_distance} {
            lassign $upper x1 y1
            lassign $point x2 y2
            set span [expr {[dict get $distance $point] - $upper_distance}]
            set share [expr {$span > 0 ? double($at - $upper_distance) / $span : 0.0}]
            return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
        }
        set point $upper
    }
    return $point
}

# Tell whether a point lies in the subtree below another
proc below {parent point top} {
    while 1 {
        if {$point eq $top} {
            return 1
        }
        if {![dict exists $parent $point]} {
            return 0
        }
        set point [dict get $parent $point]
    }
}

# Place repeaters on a net's tree, from the loads back to the driver
# A repeater stands wherever the route from the driver passes a whole multiple of the spacing, and it drives every load, or later repeater, below that place on the tree. Antenna diodes go with the loads below them where asked. The count of repeaters placed is returned.
set ::spacing [expr {$::env(ECO_ROUTE_REPEATER_SPACING) * $dbu}]
set ::step [expr {10 * $dbu}]
proc place_repeaters {name net edges driver {with_diodes 0}} {
    global spacing step macro_boxes dbu
    lassign [$driver getAvgXY] found driver_x driver_y
    set source [nearest_point $edges $driver_x $driver_y]
    lassign [route_tree $edges $source] distance parent

    # Place each load on the tree
    set pending [dict create]
    set farthest 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {!$with_diodes && [get_property [get_cells -of_objects $pin] ref_name] eq "sky130_fd_sc_hd__diode_2"} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set point [nearest_point $edges $x $y]
        if {![dict exists $distance $point]} {
            utl::warn FLW 738 "$name: a load is not connected to the driver on the route"
            set pending [dict create]
            break
        }
        dict lappend pending $point $pin
        set farthest [expr {max($farthest, [dict get $distance $point])}]
    }
    if {[dict size $pending] == 0 || $farthest < $spacing} {
        return 0
    }

    # Find the places where the route to a load passes a multiple of the spacing
    set cuts [dict create]
    dict for {point pins} $pending {
        while {[dict exists $parent $point]} {
            set upper [dict get $parent $point]
            set low [dict get $distance $upper]
            set high [dict get $distance $point]
            for {set at [expr {(int($low / $spacing) + 1) * $spacing}]} {$at <= $high} {incr at $spacing} {
                dict set cuts "$point $at" [list $point $at]
            }
            set point $upper
        }
    }

    # Insert the repeaters, the farthest first
    set placed 0
    foreach cut [lsort -integer -decreasing -index 1 [dict values $cuts]] {
        lassign $cut point at
        set point [lrange $point 0 1]
        set load_pins {}
        dict for {load_point pins} $pending {
            if {[below $parent $load_point $point]} {
                lappend load_pins {*}$pins
                dict unset pending $load_point
            }
        }
        if {[llength $load_pins] == 0} continue

        # Step the repeater's place along the path until it lies off the macros
        set place ""
        for {set offset 0} {$offset < $spacing / 2} {incr offset $step} {
            foreach candidate [list [expr {$at + $offset}] [expr {$at - $offset}]] {
                lassign [point_on_path $distance $parent $point [expr {min($candidate, [dict get $distance $point])}]] x y
                if {![over_macro $x $y $macro_boxes]} {
                    set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                    break
                }
            }
            if {$place ne ""} break
        }
        if {$place eq ""} {
            utl::warn FLW 739 "$name: no place off the macros near [expr {$at / $dbu}] um along the route"
            dict lappend pending $point {*}$load_pins
            continue
        }
        set buffer [insert_buffer -buffer_cell $::env(ECO_ROUTE_REPEATER) -net $net -load_pins $load_pins \
            -location $place -buffer_name route_repeater -net_name route_repeater_net]
        dict lappend pending $point {*}[get_pins -of_objects $buffer -filter "direction == input"]
        incr placed
    }
    utl::info FLW 740 [format "%s: %d repeaters, %.0f um of route to the farthest load" $name $placed [expr {double($farthest) / $dbu}]]
    return $placed
}

# Repeat each net over the slew limit along its routed wire
set route_repeaters 0
set repeated_nets 0
dict for {name net} $slew_nets {
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $clock_guides $name]} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [$db_net getWire] eq "NULL"} {
        utl::info FLW 737 "$name: no driving cell or no wire, left to slew repair"
        continue
    }
    set placed [place_repeaters $name $net [wire_graph $db_net] $driver]
    if {$placed > 0} {
        incr route_repeaters $placed
        incr repeated_nets
    }
}
utl::info FLW 741 "$route_repeaters repeaters on $repeated_nets nets"
step_done "Route repeaters" $start

# Delay the clock of the registers at failing setup endpoints
# The rotator's endpoints of engine 1 missed setup by 0.13 ns after routing (run eco-8), and setup repair could not shorten the 26 cells between their registers. Those registers hang on the two halves of core_clk's tree, so the early and late derates on 3.3 ns of unshared tree put the capture clock 0.44 ns ahead of the launch clock. A buffer ahead of the capture registers' clock gate copy moves their clock later, where the paths that those registers launch keep the slack set. With it, setup repair met every endpoint in run eco-10, which was judged on nothing else, since a clock net moved there.
set start [clock seconds]

# Take the endpoints first, since a timing query after that frees the paths found
# The endpoints are those below the setup margin, since the reroute moves each path. Delaying the gate copies of the three failing endpoints only left three other rotator endpoints at up to -0.08 ns after the reroute (run eco-13).
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    lappend endpoints [list [get_property $path_end endpoint] [get_property $path_end slack]]
}

# Find the clock gate copy of each endpoint register
set skew_targets [dict create]
foreach record $endpoints {
    lassign $record endpoint slack
    set capture_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name == CLK"]
    if {[llength $capture_pin] != 1} continue
    set driver_pin [get_pins -of_objects [get_nets -of_objects $capture_pin] -filter "direction == output"]
    if {[llength $driver_pin] != 1} continue
    set gate [get_cells -of_objects $driver_pin]
    if {![string match *sdlclkp* [get_property $gate ref_name]]} continue
    if {![dict exists $skew_targets $gate] || $slack < [lindex [dict get $skew_targets $gate] 1]} {
        dict set skew_targets $gate [list [get_full_name $endpoint] $slack]
    }
}
set skew_buffers 0
dict for {gate target} $skew_targets {
    lassign $target endpoint_name slack
    # Find the worst setup slack of the paths that the gate copy's registers launch
    set gate_name [get_full_name $gate]
    set gated_clock [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set clock_pins [get_pins -of_objects [get_nets -of_objects $gated_clock] -filter "direction == input"]
    set launch_slack 1e9
    set launched [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $launched]} {
        set launch_slack [get_property [lindex $launched 0] slack]
    }
    if {$launch_slack < $::env(ECO_SKEW_LAUNCH_SLACK)} {
        utl::info FLW 723 "$gate_name: clock of $endpoint_name left alone, with $launch_slack ns on the paths that its registers launch"
        continue
    }

    # Insert one buffer, or two where the endpoint fails
    # One buffer took the worst rotator endpoint from -0.069 ns at the stage's input to -0.024 ns after it (run eco-14).
    set count [expr {$slack < $::env(ECO_SKEW_SECOND_SLACK) ? 2 : 1}]
    set gate_clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    for {set index 1} {$index <= $count} {incr index} {
        set buffer_name "[file tail $gate_name]_skew$index"
        insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins $gate_clock -buffer_name $buffer_name -net_name ${buffer_name}_net
        incr skew_buffers
    }
    utl::info FLW 724 [format "%s: clock of %s at %.3f ns delayed by %d %s, with %.3f ns on the paths that its registers launch" \
        $gate_name $endpoint_name $slack $count $::env(ECO_SKEW_BUFFER) $launch_slack]
}
utl::info FLW 725 "[dict size $skew_targets] clock gate copies considered, $skew_buffers delay buffers inserted"
step_done "Capture clock delay" $start

# Split the clock leaves whose loads see slow edges
# In run signoff-14, 259 register clock pins were over the 150 ps slew limit at tt_025C_1v80, 254 of them behind sdlclkp_4 gate copies, the largest clock gate of the library, driving five to ten registers over 200 um to 390 um. Each such leaf's loads are bisected by location until each group spans at most the span set, and each group but the one nearest the driver gets a copy of the driver at its centre, with the driver's inputs. Only gate copies are split, since the clkbuf leaves over the threshold drive the gates' clock pins, which the check does not count, and a first run of this step that also split them made 451 copies on 148 nets and stopped the stage with congestion in the global routing after its repeaters. The copies move the clocks of their registers, so the split comes before setup and hold repair, and the repair on the global routes follows it (run eco-16 had none there and missed hold by 0.079 ns on the global routes).
set start [clock seconds]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set split_span [expr {$::env(ECO_CLOCK_SPLIT_SPAN) * $dbu}]

# Bisect a list of {x y item} until each group spans at most the span, as half the perimeter of its box
proc span_groups {keyed span} {
    set xs [lsort -integer [lmap item $keyed {lindex $item 0}]]
    set ys [lsort -integer [lmap item $keyed {lindex $item 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $keyed] < 2 || $width + $height <= $span} {
        return [list $keyed]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
    set half [expr {[llength $sorted] / 2}]
    return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [span_groups [lrange $sorted $half end] $span]]
}

# Split in two rounds, since a split adds a load to the net above it
set split_leaves 0
set split_copies 0
for {set round 1} {$round <= 2} {incr round} {
    # Find the leaf nets with a clock pin over the slew threshold
    set slow_leaves [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $::env(ECO_CLOCK_SPLIT_SLEW)} continue
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        if {$db_net ne "NULL"} {
            dict set slow_leaves [$db_net getName] 1
        }
    }

    # Give each further group of loads a copy of the leaf's driver
    foreach name [dict keys $slow_leaves] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {![regexp {__sdlclkp_[0-9]+$} [$master getName]]} {
            utl::info FLW 745 "$name: driven by [$master getName], not split"
            continue
        }
        set keyed {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getMaster] eq $diode_master} continue
            lassign [$iterm getAvgXY] found x y
            lappend keyed [list $x $y $iterm]
        }
        set groups [span_groups $keyed $split_span]
        if {[llength $groups] < 2} {
            utl::info FLW 746 "$name: [llength $keyed] loads within the span, not split"
            continue
        }

        # Keep the group nearest the driver on the driver
        lassign [$driver getAvgXY] found driver_x driver_y
        set ranked {}
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach item $group {
                incr sum_x [lindex $item 0]
                incr sum_y [lindex $item 1]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $group]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set index 0
        foreach record [lrange $ranked 1 end] {
            lassign $record distance x y group
            incr index
            set copy_name "[$driver_inst getName]_split${round}_$index"
            set copy [odb::dbInst_create $block $master $copy_name]
            $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $copy setPlacementStatus PLACED
            foreach iterm [$driver_inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set copy_net [odb::dbNet_create $block "${name}_split${round}_$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
            foreach item $group {
                set load [lindex $item 2]
                $load disconnect
                $load connect $copy_net
            }
            incr split_copies
        }
        incr split_leaves
        utl::info FLW 747 "$name: [llength $keyed] loads in [llength $groups] groups, [expr {[llength $groups] - 1}] copies of [$master getName]"
    }
    utl::info FLW 748 "Round $round: [dict size $slow_leaves] clock nets with pins over $::env(ECO_CLOCK_SPLIT_SLEW) ns, $split_leaves split so far with $split_copies driver copies"
}
step_done "Clock leaf split" $start

# Keep every hold buffer and delay cell through the repair
# Func times the paths between lane and core registers for their bound only, so setup repair took a test-mode hold buffer off such a path, and it missed hold in shift and capture by 0.003 ns (run signoff-8).
set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match hold* [file tail [$inst getName]]] || [string match sky130_fd_sc_hd__dly* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend hold_cells $inst
    }
}
utl::info FLW 742 "[llength $hold_cells] hold buffers and delay cells kept"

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
foreach inst $hold_cells {
    $inst setDoNotTouch 0
}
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

# Remove the buffers left driving nothing
# Repair before this stage left buffers whose only loads were antenna diodes, two of them in engine 1's rotator in run eco-29. With the diodes gone, their output nets have one pin, and detailed routing stopped on them with DRT-0222. Only nets that had loads at the stage's input count, so that the clock tree's dummy loads stay. Removing one can leave its driver without a load, so the search repeats.
set start [clock seconds]
set dead_buffers 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [string match hold* [file tail [$inst getName]]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        if {![dict exists $pins_before [$net getName]] || [llength [dict get $pins_before [$net getName]]] < 2} continue
        utl::info FLW 754 "[$inst getName] drives nothing, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dead_buffers
        set found 1
    }
}
utl::info FLW 755 "$dead_buffers buffers that drove nothing removed"
step_done "Dead buffer removal" $start

# Legalize the new and resized cells only
set start [clock seconds]
set locked_count [legalize_new $block $cells_before]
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
utl::info FLW 706 "$locked_count cells held in place, [llength $changed_cells] new, resized or moved, $removed_cells removed"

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

# Buffer the long detours of the global routes
# The stage's global routing takes other nets between the logic channels around the middle macro row than the earlier routing did, since the column gaps there are full. After run eco-14 the worst slew was 3.30 ns on such a route, 363 of the 470 pins over the slew limit were antenna diodes on such routes, and the least SRAM read slack fell to 0.05 ns on one (run signoff-10). Each net over the slew limit on its global route gets repeaters along the tree of its guides, off the macros, and is routed again.
# The global routes' parasitics miss some detours. In run eco-15 an SRAM address net within the slew limit on its global route took 3,300 um of wire for 500 um between its pins after detailed routing, with 3.58 ns at the SRAM pin. So every net whose guides run as long as the repeater spacing is taken too, where its setup slack allows repeaters. In run eco-17, three repeaters on such a net of the read path of u_burst_ram_5 took 1.5 ns, and that path missed setup by 0.074 ns.
set start [clock seconds]
estimate_parasitics -global_routing
set global_figures [measure global]
set cells_routed [cell_record $block]
set pins_routed [net_pins $block]

# Find the signal nets whose guides run as long as the spacing, with the setup slack set
proc long_nets {block} {
    global spacing dbu
    set nets [dict create]
    set critical 0
    foreach db_net [$block getNets] {
        if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
        set length 0
        foreach guide [$db_net getGuides] {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
        if {$length < $spacing} continue
        if {[$db_net getFirstOutput] eq "NULL"} continue
        set net [get_nets [$db_net getName]]
        set slack [get_property [get_pins -of_objects $net -filter "direction == output"] slack_max]
        if {$slack ne "" && $slack < $::env(ECO_LENGTH_SLACK)} {
            incr critical
            continue
        }
        dict set nets [$db_net getName] $net
    }
    utl::info FLW 749 "[dict size $nets] nets with guides of [expr {$spacing / $dbu}] um or more, $critical more left alone for their setup slack"
    return $nets
}

# Place repeaters along the global routes of the nets given, and route them again
proc repeat_global {block candidates cells_routed {with_diodes 0}} {
    global clock_guides
    global_route -start_incremental
    set placed_total 0
    set nets 0
    dict for {name net} $candidates {
        if {[dict exists $clock_guides $name]} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL"} continue
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL" || [llength [$db_net getGuides]] == 0} {
            utl::info FLW 743 "$name: no driving cell or no guides, left to slew repair"
            continue
        }
        set placed [place_repeaters $name $net [guide_graph $db_net] $driver $with_diodes]
        if {$placed > 0} {
            incr placed_total $placed
            incr nets
        }
    }
    legalize_new $block $cells_routed
    global_route -end_incremental
    utl::info FLW 744 "$placed_total repeaters on $nets nets along their global routes"
}

# Repeat the nets over the slew limit and the long ones
set candidates [dict merge [long_nets $block] [slew_nets global [dict get $global_figures slew_pins]]]
repeat_global $block $candidates $cells_routed

# Repair on the global routes, with the hold cells kept and scan and test mode free for slew and capacitance
# Repair routes the nets that it changes itself, and the legalized cells are routed again after each repair.
# Repair's buffers take new global routes, and in run eco-17 some of them ran 3,000 um for 550 um between the pins and missed the slew limit after detailed routing by up to 0.5 ns. So the long nets get repeaters once more after slew repair.
# In run eco-15 the estimate on the global routes missed setup by 0.093 ns on 6 endpoints, and the rotator endpoint of engine 0 missed by 0.068 ns after detailed routing, so setup is repaired here as the global routing stage does. Setup repair sped up the input soft_ready's path in run eco-17, which then missed hold by 0.007 ns at ff_n40C_1v95, so hold repair follows it.
if {$::env(ECO_GLOBAL_REPAIR)} {
    # Repair slew and capacitance
    estimate_parasitics -global_routing
    foreach inst $hold_cells {
        $inst setDoNotTouch 1
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    global_route -start_incremental
    legalize_new $block $cells_routed
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt

    # Repeat the long nets again
    estimate_parasitics -global_routing
    repeat_global $block [long_nets $block] $cells_routed

    # Repair setup
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS)
    foreach inst $hold_cells {
        $inst setDoNotTouch 0
    }
    global_route -start_incremental
    legalize_new $block $cells_routed
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_setup.rpt

    # Repair hold with scan enable free
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(ECO_GRT_HOLD_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    legalize_new $block $cells_routed
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_hold.rpt
}

# Check that every net whose pins changed since global routing has guides
set unguided 0
dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_routed $name] && [dict get $pins_routed $name] eq $pins} continue
    set net [$block findNet $name]
    if {[llength $pins] >= 2 && [llength [$net getGuides]] == 0} {
        utl::warn FLW 711 "$name has no route guides"
        incr unguided
    }
}
if {$unguided > 0} {
    utl::error FLW 712 "$unguided changed nets have no route guides"
}
estimate_parasitics -global_routing
set repeated_figures [measure repeated]

# Add the cells that the step changed to those of the stage
dict for {name record} [cell_record $block] {
    if {![dict exists $cells_routed $name] || [dict get $cells_routed $name] ne $record} {
        lappend changed_cells [$block findInst $name]
    }
}
step_done "Repeaters on global routes" $start

# Repair antennas on the new global routes
# Without this repair detailed routing inherits every antenna that the new routes make. Detailed routes differ from the global ones, so the repair works below each ratio by the margin set.
# The repair places diodes only. The detailed router did not keep many of the jumpers that the global router plans, and with diodes in their place 140 antenna nets were left after detailed routing against 285 (runs eco-11 and eco-12).
set start [clock seconds]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(ECO_GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(ECO_GRT_ANTENNA_MARGIN) -diode_only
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
# The antenna repair routes each net that gets a diode again globally. In run eco-19 it gave core_clk's first tree net a diode and a global route of 4,900 um for 1,400 um, and hold then missed by 0.39 ns on 298 endpoints. So the diodes that it gives clock nets are taken off again, and the clock nets keep their guides.
set rounds 0
while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    set start [clock seconds]

    # Record the clock nets' guides and the diodes
    set round_guides [dict create]
    foreach name [dict keys $clock_guides] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set round_guides $name $guides
    }
    set diodes_before [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            dict set diodes_before [$inst getName] 1
        }
    }

    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(ECO_ANTENNA_MARGIN)

    # Take the new diodes off the clock nets, except those within the nets' old guides
    # A diode whose centre lies in one of its clock net's old guides on li1 stands in a routing cell of a pin that the old guides reach, so the net keeps it. In run eco-24 the round took 18 new diodes off clock nets, and 11 clock nets kept an antenna violation.
    set clock_diodes_removed 0
    set clock_diodes_kept 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2" || [dict exists $diodes_before [$inst getName]]} continue
        set net [[$inst findITerm DIODE] getNet]
        if {$net eq "NULL" || ![dict exists $round_guides [$net getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach record [dict get $round_guides [$net getName]] {
            lassign $record layer via_layer x_min y_min x_max y_max
            if {[$layer getName] eq "li1" && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                set inside 1
                break
            }
        }
        if {$inside} {
            incr clock_diodes_kept
        } else {
            odb::dbInst_destroy $inst
            incr clock_diodes_removed
        }
    }

    # Give every clock net whose guides changed its guides back
    set guides_restored 0
    dict for {name guides} $round_guides {
        set net [$block findNet $name]
        set current {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend current [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {$current eq $guides} continue
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach record $guides {
            lassign $record layer via_layer x_min y_min x_max y_max congested jumper connected
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x_min $y_min $x_max $y_max] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected
        }
        incr guides_restored
    }
    utl::info FLW 751 "$clock_diodes_removed new diodes taken off clock nets and $clock_diodes_kept kept, $guides_restored clock nets given their guides back"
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
# The middle columns estimate the global routes before and after their repeaters and repair.
puts [format "%-34s %12s %12s %12s %12s" Figure Before Global Repeated After]
foreach {key title number} $rows {
    set figures {}
    foreach column [list $before $global_figures $repeated_figures $after] {
        lappend figures [format $number [dict get $column $key]]
    }
    puts [format "%-34s %12s %12s %12s %12s" $title {*}$figures]
}
puts [format "%-34s %12d %12s %12s %12d" "Router violations" $drc_before - - $drc_after]
puts [format "%-34s %12d %12s %12s %12d" "Antenna nets" $antennas_before - - $antennas_after]
utl::info FLW 709 "ECO stage took [expr {([clock seconds] - $stage_start) / 60}] min"
