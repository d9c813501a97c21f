# Scan chain stitching by location

source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock: seven on core_clk, one on axi_clk and one on each lane clock
set chains {
    core_clk {0 1 2 3 4 5 6}
    axi_clk {7}
    lane_clk0 {8}
    lane_clk1 {9}
    lane_clk2 {10}
    lane_clk3 {11}
}

# Follow a port through its boundary buffer to the net inside
proc inner_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

# Sort the scan flops by clock
set flops {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 401 "[$inst getName] is clocked by [llength $clocks] clocks"
    }
    dict lappend flops [get_name [lindex $clocks 0]] $inst
}

# Find the flop that a synchronizer first stage feeds
# The second stage takes the first stage's output directly, or through the gates of its clear and through repair buffers.
proc second_stage {first} {
    set parent [file dirname [$first getName]]
    set nets [list [list [[$first findITerm Q] getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net gates
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {![$iterm isInputSignal]} continue
            if {[string match sky130_fd_sc_hd__sdfxtp_* $master]} {
                if {[[$iterm getMTerm] getName] eq "D" && [file dirname [$load getName]] eq $parent} {
                    return $load
                }
                continue
            }
            set through [expr {[regexp {__(buf|clkbuf)_} $master] ? $gates : $gates + 1}]
            if {$through > 3} continue
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $through]
                }
            }
        }
    }
    return ""
}

# Pair each synchronizer first stage, stage1 of sync_2ff, with its second stage
# A pair is stitched as one unit, first stage then second, so that no chain ends on a first stage and the first stage feeds only its own second stage.
set second_of {}
set is_second {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} continue
    if {![string match *sync*/stage1* $name]} continue
    set second [second_stage $inst]
    if {$second eq ""} {
        utl::error FLW 406 "Synchronizer stage $name feeds no second stage"
    }
    dict set second_of $inst $second
    dict set is_second $second 1
}
utl::info FLW 402 "[dict size $second_of] synchronizer first stages"

# Order one chain's units along rows, alternating direction
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Stitch each clock's flops into its chains
set scan_enable [inner_net scan_en]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
dict for {clock chain_list} $chains {
    if {![dict exists $flops $clock]} {
        utl::error FLW 403 "No scan flop is clocked by $clock"
    }

    # Make units of single flops and synchronizer pairs
    set units {}
    foreach inst [dict get $flops $clock] {
        if {[dict exists $is_second $inst]} continue
        if {[dict exists $second_of $inst]} {
            lappend units [list $inst [dict get $second_of $inst]]
        } else {
            lappend units [list $inst]
        }
    }

    # Split the clock's units into strips of equal flop count from west to east
    set keyed {}
    set total 0
    foreach unit $units {
        lappend keyed [list [lindex [[lindex $unit 0] getLocation] 0] $unit]
        incr total [llength $unit]
    }
    set strips {}
    set taken 0
    set index 0
    set count [llength $chain_list]
    foreach item [lsort -integer -index 0 $keyed] {
        set unit [lindex $item 1]
        if {$taken >= ($index + 1) * $total / double($count)} {
            incr index
        }
        dict lappend strips $index $unit
        incr taken [llength $unit]
    }

    # Chain each strip's units in serpentine order from its scan input
    foreach chain $chain_list {
        set strip [dict get $strips [lsearch $chain_list $chain]]
        set previous [inner_net "scan_in\[$chain\]"]
        set length 0
        set first ""
        foreach unit [serpentine $strip $band] {
            foreach inst $unit {
                if {$first eq ""} {
                    set first $inst
                }
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $scan_enable
                set q [$inst findITerm Q]
                if {[$q getNet] eq "NULL"} {
                    $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
                }
                set previous [$q getNet]
                incr length
            }
        }

        # Drive scan_out from the last flop through an AND with scan enable, in place of the tie that held it low
        # The gate keeps scan_out low in functional operation, as the RTL ties it, so that no output follows a flop that a reset does not clear.
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver [$out_net getFirstOutput]
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 404 "scan_out\[$chain\] has no output buffer"
        }
        set buffer [$driver getInst]
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$gate findITerm X] connect $gated
        [$buffer findITerm A] connect $gated
        lassign [$buffer getLocation] buffer_x buffer_y
        $gate setLocation $buffer_x $buffer_y
        $gate setPlacementStatus PLACED
        puts $report "$chain $clock $length [$first getName] [[lindex $unit end] getName]"
        utl::info FLW 405 "Chain $chain on $clock: $length flops"
    }
}
close $report

# Group a net's loads by square tiles and drive each tile from its own buffer
proc buffer_by_tiles {net_name tile prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set size [expr {round($tile * $dbu)}]
    set places {}
    set tiles {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set key "[expr {$x / $size}] [expr {$y / $size}]"
        dict lappend tiles $key $pin
        dict lappend places $key [list $x $y]
    }

    # Put each buffer at the centre of its loads
    set count 0
    dict for {key pins} $tiles {
        set sum_x 0
        set sum_y 0
        foreach place [dict get $places $key] {
            incr sum_x [lindex $place 0]
            incr sum_y [lindex $place 1]
        }
        set loads [llength $pins]
        set location [list [expr {$sum_x / double($loads * $dbu)}] [expr {$sum_y / double($loads * $dbu)}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net_name -load_pins $pins -location $location \
            -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
        incr count
    }
    utl::info FLW 407 "$net_name: $count buffers over tiles of $tile um"
}

# Build a two-level buffer tree for scan_en
# repair_design takes hours over a net of ten thousand loads, so the tree is laid out here by location and repair then only sizes it.
buffer_by_tiles [$scan_enable getName] $::env(SCAN_ENABLE_TILE) scan_enable_leaf
buffer_by_tiles [$scan_enable getName] [expr {4 * $::env(SCAN_ENABLE_TILE)}] scan_enable_branch

# Remove the tie cells left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# Buffer the scan inputs that had no load before stitching
for {set chain 0} {$chain < 12} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {[inner_net "scan_in\[$chain\]"] ne $net} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name input_scan_in_$chain -net_name scan_in_${chain}_buffered
}

write_db $::env(OUTPUT_DB)
