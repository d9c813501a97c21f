# Buffer chain patch on the routed database

# Load the timing ECO's database with the functional constraints
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
foreach setting {ECO_SLOW_RULES ECO_FAST_RULES ECO_CUT_RESISTANCE ECO_CHAIN_MIN_BUFFERS ECO_CHAIN_MAX_LOADS ECO_CHAIN_FANOUT ECO_CHAIN_BUFFER DETAILED_ROUTE_END_ITERATION} {
    if {![info exists ::env($setting)]} {
        utl::error FLW 760 "$setting is not set, see flow/settings_eco.mk"
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outputs [file dirname $::env(OUTPUT_DB)]
set stage_start [clock seconds]

# Report setup and hold at both corners
proc report_timing_figures {label} {
    utl::info FLW 761 [format "%s: setup %.3f ns (TNS %.2f ns, %d endpoints) at ss_100C_1v60, hold %.3f ns at ss_100C_1v60 and %.3f ns at ff_n40C_1v95 (%d endpoints)" $label \
        [sta::worst_slack -max -scene ss_100C_1v60] [sta::total_negative_slack -max -scene ss_100C_1v60] [sta::endpoint_violation_count max] \
        [sta::worst_slack -min -scene ss_100C_1v60] [sta::worst_slack -min -scene ff_n40C_1v95] [sta::endpoint_violation_count min]]
    report_checks -path_delay max -group_path_count 5 -format full_clock > $::env(REPORTS_DIR)/eco_chain_setup_$label.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock > $::env(REPORTS_DIR)/eco_chain_hold_$label.rpt
}

# Read the timing ECO's own extraction of its database and report
# Extracting here would reorder the routed wires, and the detailed router below then stopped on their non-orthogonal jogs with DRT-1010.
set start [clock seconds]
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $outputs/eco_$corner.spef
}
report_timing_figures before
set antennas_before [check_antennas]
step_done "Report before the patch" $start

# Find the chains of buffers that end at failing setup endpoints
# The timing ECO rebuilds such chains at its input only. In run eco-31 its clock gate split and repair moved engine 1's clocks, and the enable of that engine's gate copies, which slew repair after the clock tree had strung through 18 buffers of about 0.4 ns each, then missed setup by 0.198 ns at 20 gate copies (run signoff-18).
proc chain_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}
set roots [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set net [[sta::sta_to_db_pin [get_property $path_end endpoint]] getNet]
    set depth 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![chain_buffer [$driver getInst]]} break
        incr depth
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL" && $depth >= $::env(ECO_CHAIN_MIN_BUFFERS)} {
        dict set roots [$net getName] $depth
    }
}
utl::info FLW 762 "[dict size $roots] buffer chains of $::env(ECO_CHAIN_MIN_BUFFERS) buffers or more end at failing setup endpoints"

# Remove each chain's buffers
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}
set tree_roots [dict create]
dict for {root_name depth} $roots {
    # Collect the buffers below the chain's root, side branches included, and count the other loads
    set root [$block findNet $root_name]
    set driver [$root getFirstOutput]
    set driver_name [[$driver getInst] getName]
    set driver_pin [[$driver getMTerm] getName]
    set buffers [dict create]
    set loads 0
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[chain_buffer $inst] && ![dict exists $buffers [$inst getName]]} {
                dict set buffers [$inst getName] 1
                lappend queue [[$inst findITerm X] getNet]
            } elseif {![chain_buffer $inst]} {
                incr loads
            }
        }
    }
    if {$loads > $::env(ECO_CHAIN_MAX_LOADS)} {
        utl::warn FLW 763 "$root_name: $loads loads behind [dict size $buffers] buffers, more than $::env(ECO_CHAIN_MAX_LOADS), left as it is"
        continue
    }

    # Remove the chain's buffers by name
    # An empty or unmatched list would make remove_buffers remove every buffer in the design, the clock trees included.
    set names [dict keys $buffers]
    if {[llength $names] == 0 || [llength [get_cells -quiet $names]] != [llength $names]} {
        utl::error FLW 764 "$root_name: chain buffers not found"
    }
    remove_buffers {*}$names

    # Take the root net from the driver again, since remove_buffers may keep a buffer's output net
    set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
    dict set tree_roots [$root getName] [dict size $buffers]
    utl::info FLW 773 "[$root getName]: [dict size $buffers] chain buffers removed over $loads loads"

    # Take the root's old guides and wire off
    # The global router cannot load guides that miss the root's new pins.
    foreach guide [$root getGuides] {
        odb::dbGuide_destroy $guide
    }
    set wire [$root getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Start incremental global routing ahead of the new buffers, so that the router routes the nets that they change
# Removing buffers while the router tracks changes stops it with GRT-0703 in a session that loaded its guides from the database, so the removal comes first.
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
global_route -start_incremental

# Give each root's loads a tree of buffers
set tree_nets [dict create]
dict for {root_name removed} $tree_roots {
    set root [$block findNet $root_name]
    dict set tree_nets $root_name 1

    # Cluster the loads by location, a buffer for each group, level by level up to one buffer
    # Above the leaves each buffer drives two, since a chain's loads can stretch along a channel. In run eco-32 the 607 loads spanned 2.1 mm, and eight buffers across that span on the root left 575 fF on the driving NAND gate and 2.6 ns of slew at their inputs (run signoff-19, stopped).
    set level_pins {}
    foreach iterm [$root getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend level_pins [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set load_count [llength $level_pins]
    set level 0
    set fanout $::env(ECO_CHAIN_FANOUT)
    while {[llength $level_pins] > 1} {
        set groups [list $level_pins]
        set split 1
        while {$split} {
            set split 0
            set next_groups {}
            foreach group $groups {
                if {[llength $group] <= $fanout} {
                    lappend next_groups $group
                    continue
                }
                set split 1
                set x_span [expr {[tcl::mathfunc::max {*}[lmap item $group {lindex $item 0}]] - [tcl::mathfunc::min {*}[lmap item $group {lindex $item 0}]]}]
                set y_span [expr {[tcl::mathfunc::max {*}[lmap item $group {lindex $item 1}]] - [tcl::mathfunc::min {*}[lmap item $group {lindex $item 1}]]}]
                set ordered [lsort -real -index [expr {$x_span >= $y_span ? 0 : 1}] $group]
                set half [expr {[llength $ordered] / 2}]
                lappend next_groups [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]
            }
            set groups $next_groups
        }
        set level_pins {}
        set index 0
        foreach group $groups {
            set x [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]) / double($dbu)}]
            set y [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]) / double($dbu)}]
            set pins [lmap item $group {get_pins [lindex $item 2]}]
            set name "${root_name}_patch_${level}_$index"
            set buffer [insert_buffer -buffer_cell $::env(ECO_CHAIN_BUFFER) -net [get_nets $root_name] -load_pins $pins \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net]
            lappend level_pins [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [get_full_name $buffer]/A]
            incr index
        }
        set fanout 2
        incr level
    }

    # Drive the top buffer from a buffer beside the root's driver
    lassign [[[$block findInst $driver_name] findITerm $driver_pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(ECO_CHAIN_BUFFER) -net [get_nets $root_name] -load_pins [get_pins [lindex $level_pins 0 2]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${root_name}_patch_driver -net_name ${root_name}_patch_driver_net
    incr level
    utl::info FLW 765 "$root_name: $removed chain buffers replaced by a tree of $level levels over $load_count loads"
}

# Give each new buffer an antenna diode at its input
# The nets of the tree span up to a millimetre, and in run signoff-19 the root's net broke the met3 antenna rule at a ratio of 677 against 400.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] || [$inst getMaster] eq $diode_master} continue
    set diode [odb::dbInst_create $block $diode_master [$inst getName]_diode]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [[$inst findITerm A] getNet]
    incr diodes
}
utl::info FLW 774 "$diodes antenna diodes added"

# Legalize the new cells only
set start [clock seconds]
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
utl::info FLW 766 "[llength $new_cells] cells added"
step_done "Legalization" $start

# Take the wires off the roots and the new buffers' nets, and route them globally
set start [clock seconds]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set tree_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $tree_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_chain_congestion.rpt
foreach name [dict keys $tree_nets] {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        utl::error FLW 767 "$name has no route guides"
    }
}
utl::info FLW 768 "[dict size $tree_nets] nets routed again"
step_done "Global routing" $start

# Route in detail as the detailed routing stage does
set start [clock seconds]
file delete $::env(REPORTS_DIR)/eco_chain_drc.rpt
detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed 1 \
    -output_drc $::env(REPORTS_DIR)/eco_chain_drc.rpt \
    -verbose 1
step_done "Detailed routing" $start

# Count the router's violations
# A missing report means that the router did not finish.
if {![file exists $::env(REPORTS_DIR)/eco_chain_drc.rpt]} {
    utl::error FLW 769 "No router violation report"
}
set report_file [open $::env(REPORTS_DIR)/eco_chain_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report_file]]
close $report_file
set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/eco_chain_antennas.txt]
utl::info FLW 770 "$violations router violations, antenna nets $antennas_before before and $antennas_after after"

# Write the database, extract it again and report
odb::dbBlock_destroyParasitics $block [$block getNets]
write_db $::env(OUTPUT_DB)
set start [clock seconds]
extract_corners $outputs/eco_chain
report_timing_figures after
step_done "Extraction and report after the patch" $start
if {$violations > 0} {
    utl::error FLW 771 "$violations router violations after the patch"
}
utl::info FLW 772 "Chain patch took [expr {([clock seconds] - $stage_start) / 60}] min"
