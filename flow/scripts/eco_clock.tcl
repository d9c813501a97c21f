# Clock tree patch on the routed database

# Load the chain patch's database with the functional constraints
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
foreach setting {ECO_SLOW_RULES ECO_FAST_RULES ECO_CUT_RESISTANCE ECO_CLOCK_DUMMY_DISTANCE ECO_CLOCK_SINK_DISTANCE ECO_CLOCK_SINK_GAIN ECO_CLOCK_SINK_SKEW ECO_CLOCK_LEAF_SLEW ECO_CLOCK_STRONG_BUFFER ECO_CLOCK_ANTENNA_ROUNDS ECO_CLOCK_PIN_SLEW DETAILED_ROUTE_END_ITERATION} {
    if {![info exists ::env($setting)]} {
        utl::error FLW 780 "$setting is not set, see flow/settings_clock_patch.mk"
    }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set outputs [file dirname $::env(OUTPUT_DB)]
set stage_start [clock seconds]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

# Report setup and hold at both corners
proc report_timing_figures {label} {
    utl::info FLW 781 [format "%s: setup %.3f ns (TNS %.2f ns, %d endpoints) at ss_100C_1v60, hold %.3f ns at ss_100C_1v60 and %.3f ns at ff_n40C_1v95 (%d endpoints)" $label \
        [sta::worst_slack -max -scene ss_100C_1v60] [sta::total_negative_slack -max -scene ss_100C_1v60] [sta::endpoint_violation_count max] \
        [sta::worst_slack -min -scene ss_100C_1v60] [sta::worst_slack -min -scene ff_n40C_1v95] [sta::endpoint_violation_count min]]
    report_checks -path_delay max -group_path_count 5 -format full_clock > $::env(REPORTS_DIR)/eco_clock_setup_$label.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock > $::env(REPORTS_DIR)/eco_clock_hold_$label.rpt
}

# Report core_clk's earliest and latest sinks and the slow register clock pins
# The late arrivals are the slow corner's, since it is the slower of the two loaded. The sinks are those of the project's clock report, the clock gates left out.
proc report_clock_figures {label} {
    set source [lindex [get_property [get_clocks core_clk] sources] 0]
    set source_arrival [get_property $source arrival_max_rise]
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match *dlclkp* [get_property [$pin instance] ref_name]]} continue
        lappend arrivals [list [expr {[get_property $pin arrival_max_rise] - $source_arrival}] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set slow_pins 0
    set worst_slew 0.0
    foreach pin [all_registers -clock_pins] {
        if {[string match *dlclkp* [get_property [$pin instance] ref_name]]} continue
        set slew [get_property $pin slew_max_rise]
        if {$slew > $::env(ECO_CLOCK_PIN_SLEW)} {
            incr slow_pins
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
    utl::info FLW 782 [format "%s: core_clk skew %.3f ns and insertion %.3f ns at ss_100C_1v60, earliest %s at %.3f ns, latest %s at %.3f ns; %d register clock pins over %.2f ns of slew, worst %.3f ns" \
        $label [expr {$latest - $earliest}] $latest $earliest_pin $earliest $latest_pin $latest $slow_pins $::env(ECO_CLOCK_PIN_SLEW) $worst_slew]
}

# Read the chain patch's own extraction of its database and report
# Extracting here would reorder the routed wires, and the detailed router then stops on their non-orthogonal jogs with DRT-1010.
set start [clock seconds]
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $outputs/eco_chain_$corner.spef
}
report_timing_figures before
report_clock_figures before
set antennas_before [check_antennas]
step_done "Report before the patch" $start

# Locate a pin in um
proc pin_location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Tell a dummy load or a diode, a cell whose output drives nothing
proc dummy_load {inst} {
    global diode_master
    if {[$inst getMaster] eq $diode_master} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Remove the diodes of a net that stand beside a place
proc remove_diodes_beside {net place} {
    global diode_master
    set removed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $diode_master && [distance $place [pin_location $iterm]] <= $::env(ECO_CLOCK_DUMMY_DISTANCE)} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Record and restore a net's global routing guides
proc net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}
proc restore_guides {net guides} {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach record $guides {
        lassign $record layer via_layer x_min y_min x_max y_max congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x_min $y_min $x_max $y_max] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
}

# Start incremental global routing, so that the router routes the nets whose pins change
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
global_route -start_incremental
set kept_guides [dict create]
set rerouted_nets [dict create]

# Remove the dummy loads that stand far from their net's driver
# The tree builder hangs dummy loads on a level's net beside its driver to balance the level. The clock tree stage then cuts each last-level net into tiles with a buffer each, and the dummies went with the registers, so that a tile's buffer drove its dummy up to 819 um away: in run signoff-20 the three latest groups of core_clk's sinks, at 5.79 ns to 5.97 ns, sat behind such tiles. Moving the dummy back to the net of the driver that it stands beside routed that long net again, slower by 0.32 ns (run eco-34), so the dummy and the diodes beside it go, and its net keeps its guides.
set far_dummies {}
foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {__(clk)?(inv|buf)_[0-9]+$} [[$inst getMaster] getName]] || ![dummy_load $inst]} continue
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set length [distance [pin_location $input] [pin_location $driver]]
    if {$length > $::env(ECO_CLOCK_DUMMY_DISTANCE)} {
        lappend far_dummies [list $inst $net [pin_location $input] $length]
    }
}
set dummies 0
foreach record $far_dummies {
    lassign $record inst net place length
    if {![dict exists $kept_guides [$net getName]]} {
        dict set kept_guides [$net getName] [net_guides $net]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set diodes [remove_diodes_beside $net $place]
    utl::info FLW 783 [format "Dummy load %s removed from %s, %.0f um from its driver, with %d diodes" $name [$net getName] $length $diodes]
    incr dummies
}
utl::info FLW 784 "$dummies dummy loads removed"

# Walk from a tree driver to the clock's root through buffers only, returning the root's net or NULL behind a gate or an inverter
proc ungated_root {driver} {
    while {1} {
        set inst [$driver getInst]
        if {![regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
            return "NULL"
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return "NULL"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
    }
}

# Move each register far from its tile's buffer to the nearest last-level buffer of the same tree
# The clock tree stage cuts last-level nets into tiles by count of loads, so that one tile drove two registers of axi_clk 740 um from its third with 22 diodes between, and left those three pins over 150 ps at tt_025C_1v80 in run signoff-20.
set tree_drivers {}
foreach inst [$block getInsts] {
    if {[string match *_split_* [$inst getName]] && [regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
            lappend tree_drivers [list $output [ungated_root $output]]
        }
    }
}
set far_sinks {}
foreach record $tree_drivers {
    lassign $record output root
    if {$root eq "NULL"} continue
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [dummy_load [$iterm getInst]]} continue
        if {[regexp {__clkbuf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} continue
        set place [pin_location $iterm]
        set length [distance $place [pin_location $output]]
        if {$length <= $::env(ECO_CLOCK_SINK_DISTANCE)} continue

        # Take the nearest tile buffer under the same root whose clock arrives within the limit of this one's
        # A register of the buffer pool taken to a tile of the gated tree 1.0 ns earlier missed hold at its SRAM by 0.32 ns (run eco-35).
        set nearest $length
        set target "NULL"
        set arrival [get_property [get_pins [[$output getInst] getName]/X] arrival_max_rise]
        foreach other $tree_drivers {
            lassign $other other_output other_root
            if {$other_root ne $root || $other_output eq $output} continue
            set other_arrival [get_property [get_pins [[$other_output getInst] getName]/X] arrival_max_rise]
            if {abs($other_arrival - $arrival) > $::env(ECO_CLOCK_SINK_SKEW)} continue
            set other_length [distance $place [pin_location $other_output]]
            if {$other_length < $nearest} {
                set nearest $other_length
                set target [$other_output getNet]
            }
        }
        if {$target ne "NULL" && $length - $nearest >= $::env(ECO_CLOCK_SINK_GAIN)} {
            lappend far_sinks [list $iterm $net $target $place $length $nearest]
        }
    }
}
set moved_sinks 0
foreach record $far_sinks {
    lassign $record iterm net target place length nearest
    if {![dict exists $kept_guides [$net getName]]} {
        dict set kept_guides [$net getName] [net_guides $net]
    }
    set diodes [remove_diodes_beside $net $place]
    $iterm disconnect
    $iterm connect $target
    dict set rerouted_nets [$target getName] 1
    utl::info FLW 785 [format "%s moved from %s to %s, from %.0f um to %.0f um of its driver, with %d diodes removed" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName] [$target getName] $length $nearest $diodes]
    incr moved_sinks
}
utl::info FLW 786 "$moved_sinks registers moved to nearer tiles"


# Give each buffer of the tree builder whose output is slow a clkbuf_16
# The ECO stage's own clock buffers, which delay clock gate copies for setup, keep their size. The clock gate split of the ECO stage hangs up to 20 gate copies on one last-level buffer, and in run signoff-20 eleven clkbuf_8 leaves drove theirs at 0.35 ns to 0.56 ns of slew, among them three of engine 1's latest leaves.
set strong_master [[ord::get_db] findMaster $::env(ECO_CLOCK_STRONG_BUFFER)]
set resized {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]] || [$inst getMaster] eq $strong_master || [dummy_load $inst]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set slew [get_property [get_pins [$inst getName]/X] slew_max_rise]
    if {$slew <= $::env(ECO_CLOCK_LEAF_SLEW)} continue
    lappend resized [list $inst $slew]
}
set resized_cells {}
foreach record $resized {
    lassign $record inst slew
    set old_master [[$inst getMaster] getName]
    $inst swapMaster $strong_master
    $inst setPlacementStatus PLACED
    lappend resized_cells $inst
    dict set rerouted_nets [[[$inst findITerm A] getNet] getName] 1
    dict set rerouted_nets [[[$inst findITerm X] getNet] getName] 1
    utl::info FLW 787 [format "%s resized from %s, its output at %.3f ns of slew" [$inst getName] $old_master $slew]
}
utl::info FLW 788 "[llength $resized_cells] tree buffers resized"

# Legalize new cells only
proc legalize {cells} {
    global block dbu
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

set start [clock seconds]
legalize $resized_cells
step_done "Legalization" $start

# Route the changed nets globally, and give back their guides to the nets that only lost loads
# A clock net routed again globally took its long spans on other layers, and one level of the register tree then reached its tiles at 1.33 ns of slew for 0.85 ns (run eco-34).
set start [clock seconds]
set changed_nets [dict merge $kept_guides $rerouted_nets]
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_clock_congestion.rpt
dict for {name guides} $kept_guides {
    if {![dict exists $rerouted_nets $name]} {
        restore_guides [$block findNet $name] $guides
    }
}
foreach name [dict keys $changed_nets] {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        utl::error FLW 790 "$name has no route guides"
    }
}
utl::info FLW 791 "[dict size $rerouted_nets] nets routed again globally, [expr {[dict size $changed_nets] - [dict size $rerouted_nets]}] keep their guides"
step_done "Global routing" $start

# Route in detail as the detailed routing stage does, and count the router's violations
# A missing report means that the router did not finish.
proc route_details {} {
    file delete $::env(REPORTS_DIR)/eco_clock_drc.rpt
    detailed_route \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -or_seed 1 \
        -output_drc $::env(REPORTS_DIR)/eco_clock_drc.rpt \
        -verbose 1
    if {![file exists $::env(REPORTS_DIR)/eco_clock_drc.rpt]} {
        utl::error FLW 792 "No router violation report"
    }
    set report_file [open $::env(REPORTS_DIR)/eco_clock_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report_file]]
    close $report_file
    return $violations
}
set start [clock seconds]
set violations [route_details]
step_done "Detailed routing" $start

# Give each pin that breaks an antenna rule a diode beside it, and route its net again in its own guides
# The detailed router keeps a net's guides, so each net gets one more guide on li1 and met1 over its pin and its diode. Routing the net again globally could take its long spans to other layers, as above.
set rounds 0
while {[set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_clock_antennas.txt]] > 0 && $rounds < $::env(ECO_CLOCK_ANTENNA_ROUNDS)} {
    set start [clock seconds]

    # Read the pins that break a rule from the checker's report
    set report_file [open $::env(REPORTS_DIR)/eco_clock_antennas.txt]
    set violating [dict create]
    set net_name ""
    set pin_name ""
    foreach line [split [read $report_file] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line match net_name]} continue
        if {[regexp {^\s*Pin:\s+(\S+)} $line match pin_name]} continue
        if {[string match *VIOLATED* $line] && $net_name ne "" && $pin_name ne ""} {
            dict set violating "$net_name $pin_name" [list $net_name $pin_name]
        }
    }
    close $report_file
    if {[dict size $violating] == 0} {
        utl::error FLW 793 "$antennas antenna nets, but no violating pin read from the report"
    }

    # Place a diode at each pin
    set diodes {}
    set pins {}
    dict for {key record} $violating {
        lassign $record net_name pin_name
        set net [$block findNet $net_name]
        set separator [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            utl::error FLW 794 "Antenna report names $net_name and $pin_name, not found in the design"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master "antenna_clock_patch_${rounds}_[llength $diodes]"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend diodes $diode
        lappend pins [list $net $iterm $diode]
    }
    legalize $diodes

    # Add a guide over each pin and its diode, and take the net's wire off
    set gcell [expr {15 * [[$tech findLayer met1] getPitch]}]
    foreach record $pins {
        lassign $record net iterm diode
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$diode getBBox]
        set x_min [expr {min($pin_x, [$box xMin]) - $gcell}]
        set y_min [expr {min($pin_y, [$box yMin]) - $gcell}]
        set x_max [expr {max($pin_x, [$box xMax]) + $gcell}]
        set y_max [expr {max($pin_y, [$box yMax]) + $gcell}]
        foreach layer_name {li1 met1 met2} {
            set layer [$tech findLayer $layer_name]
            odb::dbGuide_create $net $layer $layer [odb::Rect guide_box $x_min $y_min $x_max $y_max] 0
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 795 "$antennas antenna nets, [llength $diodes] diodes placed at their pins"
    set violations [route_details]
    incr rounds
    step_done "Antenna round $rounds" $start
}
utl::info FLW 796 "$violations router violations, antenna nets $antennas_before before and $antennas after"

# Write the database, extract it again and report
odb::dbBlock_destroyParasitics $block [$block getNets]
write_db $::env(OUTPUT_DB)
set start [clock seconds]
extract_corners $outputs/eco_clock
report_timing_figures after
report_clock_figures after
step_done "Extraction and report after the patch" $start
if {$violations > 0} {
    utl::error FLW 797 "$violations router violations after the patch"
}
utl::info FLW 798 "Clock tree patch took [expr {([clock seconds] - $stage_start) / 60}] min"
