# Floorplan and scan rules

# Load the placed design with its clocks
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {rule passed detail} {
    global failures
    if {$passed} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Check the flow's settings against the specification
set settings [list CORE_UTILIZATION 46 CORE_ASPECT_RATIO 1.5 MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met5]
foreach {name wanted} $settings {
    set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
    result "setting $name" [expr {$value eq $wanted}] "$value, specification $wanted"
}

# Measure utilization on the floorplan, before scan and repair grow the cells
puts "Reading the floorplan database $::env(FLOORPLAN_DB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
result "utilization" [expr {abs($utilization - 46.0) <= 1.0}] "[format %.2f $utilization]% at the floorplan, specification 46 +- 1"

# Check the outline
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {[$core dx] / double([$core dy])}]
result "aspect ratio" [expr {abs($aspect - 1.5) <= 0.02}] "core [format %.1f [microns [$core dx]]] x [format %.1f [microns [$core dy]]] um, width over height [format %.3f $aspect], specification 1.5 +- 0.02"

# Find the SRAMs and their rows
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend srams $inst
    }
}
set engines [expr {[llength $srams] - 6}]
result "SRAM count" [expr {$engines == 2 || $engines == 3}] "[llength $srams] SRAMs"
set row_ys {}
set column_xs {}
foreach inst $srams {
    set box [$inst getBBox]
    if {[lsearch $row_ys [$box yMin]] < 0} {
        lappend row_ys [$box yMin]
    }
    if {[lsearch $column_xs [$box xMin]] < 0} {
        lappend column_xs [$box xMin]
    }
}
set row_ys [lsort -integer $row_ys]
set column_xs [lsort -integer $column_xs]
result "macro grid" [expr {[llength $row_ys] == 3 && [llength $column_xs] == 3}] "[llength $row_ys] rows and [llength $column_xs] columns, planned 3 and 3"

# Check each SRAM's orientation by row: row 0 upright, rows 1 and 2 flipped
foreach inst $srams {
    set row [lsearch $row_ys [[$inst getBBox] yMin]]
    set wanted [expr {$row == 0 ? "R0" : "MX"}]
    set orient [$inst getOrient]
    result "orientation [$inst getName]" [expr {$orient eq $wanted}] "row $row, $orient, planned $wanted"
}

# Check the SRAM top edges on the routable grid offset
foreach inst $srams {
    set top [microns [[$inst getBBox] yMax]]
    set offset [expr {fmod($top - 0.8, 6.9)}]
    set off [expr {min($offset, 6.9 - $offset)}]
    result "top edge [$inst getName]" [expr {$off < 0.01}] "top at [format %.3f $top] um, [format %.3f $off] um from 0.8 above a multiple of 6.9"
}

# Check the column gaps and their soft blockages
set macro_width [[[lindex $srams 0] getMaster] getWidth]
set gaps 0
foreach left $srams {
    foreach right $srams {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        if {[$left_box yMin] != [$right_box yMin]} continue
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$gap <= 0 || $gap > 100 * $dbu} continue
        incr gaps
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= [$left_box xMax] && [$box xMax] >= [$right_box xMin] \
                    && [$box yMin] <= [$left_box yMin] && [$box yMax] >= [$left_box yMax]} {
                set covered 1
            }
        }
        result "gap east of [$left getName]" [expr {abs([microns $gap] - 80.0) < 0.5 && $covered}] \
            "[format %.2f [microns $gap]] um wide, planned 80, soft blockage [expr {$covered ? "present" : "missing"}]"
    }
}
result "column gaps" [expr {$gaps >= 5}] "$gaps gaps between SRAMs in a row"

# Check the SRAM read staging flops beside their macros
source [file join [file dirname [info script]] staging_rule.tcl]

# Check that each unit was placed inside its region
# The regions live in the floorplan database and are released after global placement, so members are looked up by name in the placed design. A member may stand up to 10 um outside its fence, which legalization allows.
set planned_regions {lanes estimator engine_0 engine_1 soft_out control}
set tolerance [expr {10.0 * $dbu}]
foreach region_name $planned_regions {
    set region [$floorplan_block findRegion $region_name]
    if {$region eq "NULL"} {
        result "region $region_name" 0 "no such region in the floorplan"
        continue
    }
    set boundary [lindex [$region getBoundaries] 0]
    set members 0
    set outside 0
    set missing 0
    foreach group [$region getGroups] {
        foreach member [$group getInsts] {
            incr members
            set inst [$block findInst [$member getName]]
            if {$inst eq "NULL"} {
                incr missing
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {$x < [$boundary xMin] - $tolerance || $x > [$boundary xMax] + $tolerance || $y < [$boundary yMin] - $tolerance || $y > [$boundary yMax] + $tolerance} {
                incr outside
            }
        }
    }
    set region_box "[format %.0f [microns [$boundary xMin]]] [format %.0f [microns [$boundary yMin]]] [format %.0f [microns [$boundary xMax]]] [format %.0f [microns [$boundary yMax]]]"
    result "region $region_name" [expr {$members > 0 && $outside == 0 && $missing <= $members / 100}] \
        "$members members, $outside outside ($region_box), $missing no longer in the design"
}

# Check the pin sides by port group
set west_strip [lindex $column_xs 0]
set first_gap_left [expr {[lindex $column_xs 0] + $macro_width}]
set first_gap_right [lindex $column_xs 1]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^lane_} $name]} {
        set side west
    } elseif {[regexp {^soft_} $name]} {
        set side east
    } elseif {[regexp {^s_axi_} $name]} {
        set side south
    } else {
        set side north
    }
    set where ""
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} {
            lappend where west
        } elseif {[$box xMax] >= [$die xMax]} {
            lappend where east
        } elseif {[$box yMin] <= [$die yMin]} {
            lappend where south
        } elseif {[$box yMax] >= [$die yMax]} {
            lappend where north
        } else {
            lappend where inside
        }
        set x [$box xMin]
    }
    set passed [expr {$where eq $side}]
    if {$passed && $name in {core_clk axi_clk}} {
        set passed [expr {$x >= $first_gap_left && $x <= $first_gap_right}]
    } elseif {$passed && ($side eq "south" || $side eq "north")} {
        set passed [expr {$x < $west_strip}]
    }
    if {!$passed} {
        result "pin $name" 0 "on [expr {$where eq "" ? "no side" : $where}], planned $side"
    } else {
        incr pin_count($side)
    }
}
foreach side {north west east south} {
    result "pins $side" [info exists pin_count($side)] "[expr {[info exists pin_count($side)] ? $pin_count($side) : 0}] pins on their planned side"
}

# Check the layers of signal pins and wires
set top_routing [[[$block getTech] findLayer met5] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
                lappend above [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
            lappend above [$net getName]
        }
    }
}
result "routing layers" [expr {[llength $above] == 0}] "[llength $above] signal pins or wires above met5"

# Check that power straps lie only on met4 and met5, over met1 rails
set strap_layers {}
set stray {}
foreach net_name {vccd1 vssd1} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend stray "$net_name missing"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set shape [$box getWireShapeType]
            if {$shape in {STRIPE RING} && $layer in {met4 met5}} {
                dict set strap_layers $layer 1
            } elseif {$shape in {STRIPE RING} || ($shape eq "FOLLOWPIN" && $layer ne "met1")} {
                lappend stray "$net_name $shape on $layer"
            }
        }
    }
}
result "power straps" [expr {[llength $stray] == 0 && [dict size $strap_layers] == 2}] \
    "straps on [join [lsort [dict keys $strap_layers]] { and }] over met1 rails, [llength $stray] straps or rails elsewhere [lrange $stray 0 2]"

# Trace a net back through buffers to the flop or port that drives it
proc source_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }

        # Pass the AND gate with scan enable that holds scan_out low in functional operation
        if {[string match scan_out_gate_* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[string match sky130_fd_sc_hd__sdfxtp_* $master] && [[$driver getMTerm] getName] eq "Q"} {
            return [list flop $inst]
        }
        return [list other [$inst getName]]
    }
}

# Trace the 12 chains from scan_out back to scan_in
set chain_clock {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 axi_clk 8 lane_clk0 9 lane_clk1 10 lane_clk2 11 lane_clk3}
set on_chain {}
dict for {chain clock} $chain_clock {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [source_of $net] kind item
    set length 0
    set foreign {}
    set last ""
    set broken ""
    while {$kind eq "flop"} {
        if {[dict exists $on_chain $item]} {
            set broken "loops at [$item getName]"
            break
        }
        dict set on_chain $item $chain
        if {$last eq ""} {
            set last $item
        }
        incr length
        set pin [get_pins -of_objects [sta::find_instance [$item getName]] -filter "name == CLK"]
        set clocks [get_name [get_property $pin clocks]]
        if {$clocks ne $clock} {
            lappend foreign "[$item getName] on $clocks"
        }
        set scd [[$item findITerm SCD] getNet]
        if {$scd eq "NULL"} {
            set broken "[$item getName] has no scan input"
            break
        }
        lassign [source_of $scd] kind item
    }
    if {$broken eq "" && !($kind eq "port" && $item eq "scan_in\[$chain\]")} {
        set broken "starts at $kind $item"
    }
    result "chain $chain" [expr {$broken eq "" && $length > 0}] "$length flops from scan_in\[$chain\] [expr {$broken eq "" ? "" : ", $broken"}]"
    result "chain $chain clock" [expr {[llength $foreign] == 0 && $length > 0}] "$clock, [llength $foreign] flops of another clock [lrange $foreign 0 2]"
    set ending [expr {$last eq "" ? "nothing" : [$last getName]}]
    result "chain $chain end" [expr {$last ne "" && ![string match *sync*/stage1* $ending]}] "ends on $ending"
}

# Check that every scan flop is on a chain
set missing 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
        incr missing
    }
}
result "scan coverage" [expr {$missing == 0}] "[dict size $on_chain] flops on chains, $missing scan flops on none"

# Report the verdict
if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures rules missed"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
