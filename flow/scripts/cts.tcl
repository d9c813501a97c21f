# Clock tree synthesis

source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
# The tree builder gives macros a tree of their own, which clocks them well before the flops. The SRAMs are hung on the register tree's leaves once it is built instead.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 501 "[llength $sram_pins] SRAM clock pins held off the tree"

# Cut located items into columns by x, then each column into tiles by y, each of at most limit items
proc cut_tiles {keyed limit} {
    set count [expr {int(ceil([llength $keyed] / double($limit)))}]
    set columns [expr {int(ceil(sqrt($count)))}]
    set keyed [lsort -real -index 0 $keyed]
    set per_column [expr {int(ceil([llength $keyed] / double($columns)))}]
    set tiles {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lsort -real -index 1 [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        set rows [expr {int(ceil([llength $members] / double($limit)))}]
        set per_row [expr {int(ceil([llength $members] / double(max($rows, 1))))}]
        for {set row 0} {$row < $rows} {incr row} {
            set tile [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
            if {[llength $tile] > 0} {
                lappend tiles $tile
            }
        }
    }
    return $tiles
}

# Split each clock gate into copies near its registers, one for each cluster of sinks
# A gate that drives thousands of flops puts a deep tree under one early clock pin, and balancing the free registers to it took the core_clk tree to 8.5 ns at the slow corner. Each copy takes the gate's own enable and test enable, drives one tile of its registers like a leaf buffer, and is sized up to drive it.
set gate_limit $::env(CTS_GATE_MAX_SINKS)
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set copies 0
foreach gate [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} continue
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend sinks $iterm
        }
    }
    set count [expr {int(ceil([llength $sinks] / double($gate_limit)))}]
    if {$count < 2} continue

    # Cut the sinks into tiles
    set keyed {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list $x $y $iterm]
    }
    set tiles [cut_tiles $keyed $gate_limit]

    # Give each tile its own copy, at the centre of its sinks
    set index 0
    foreach tile $tiles {
        if {$index == 0} {
            set copy $gate
            set net $gated_net
        } else {
            set name "[$gate getName]_copy_$index"
            set copy [odb::dbInst_create $block $gate_master $name]
            foreach pin_name {CLK GATE SCE} {
                [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
            }
            set net [odb::dbNet_create $block "${name}_clock"]
            [$copy findITerm GCLK] connect $net
            incr copies
        }
        set sum_x 0
        set sum_y 0
        foreach item $tile {
            lassign $item x y iterm
            if {$index > 0} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $tile]}] [expr {$sum_y / [llength $tile]}]
        $copy setPlacementStatus PLACED
        incr index
    }
    utl::info FLW 506 "[$gate getName]: [llength $sinks] sinks on [llength $tiles] gates"
}
global_connect
utl::info FLW 507 "$copies clock gate copies added"

# Buffer the enables that now reach many gate copies, and legalize
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# Lay core_clk's trunk from its north pin straight down to the height of its sinks' centroid
# The pin stands over the first column gap, where the trunk's buffers can stand between the macros; the centroid itself lies on a macro. A clkbuf_16 at the pin and one at least every CTS_TRUNK_SPACING um keep each stage's load near 0.1 pF, within the clock slew limit. The tree builder then starts from the trunk's last net.
set core_net [[$block findBTerm core_clk] getNet]
set sum_x 0.0
set sum_y 0.0
set sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend sinks $iterm
}
set centroid_x [expr {$sum_x / [llength $sinks]}]
set centroid_y [expr {$sum_y / [llength $sinks]}]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set trunk_length [expr {abs($pin_y - $centroid_y)}]
set trunk_stages [expr {max(1, int(ceil($trunk_length / ($::env(CTS_TRUNK_SPACING) * $dbu))))}]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set feed $core_net
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
    set fraction [expr {double($stage) / $trunk_stages}]
    set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_$stage]
    set net [odb::dbNet_create $block core_clk_trunk_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y + ($centroid_y - $pin_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set feed $net
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $feed
}
global_connect
utl::info FLW 510 "core_clk trunk of [expr {$trunk_stages + 1}] clkbuf_16 over [format %.0f [expr {$trunk_length / $dbu}]] um to the centroid of [llength $sinks] sinks at ([format %.0f [expr {$centroid_x / $dbu}]], [format %.0f [expr {$centroid_y / $dbu}]])"
detailed_placement
estimate_parasitics -placement

# Build the trees of all six clocks below their roots
# The tree builder takes clock gates as macro sinks and clusters them apart from the registers. Only the strongest clock buffer is used above the leaves, since the weaker ones drove the wide levels with slews near 1 ns. Each gate copy drives its registers itself, because only the listed nets get a tree.
set tree_roots [list [$feed getName]]
foreach clock_port {axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    lappend tree_roots [[[$block findBTerm $clock_port] getNet] getName]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
    -clk_nets $tree_roots \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
    -repair_clock_nets

# Split the builder's last-level nets into tiles, each with a buffer of its own
# The builder ends its H-tree at 15 sinks a region and wires each last-level buffer straight to up to 21 cluster buffers, gates and registers over some 800 by 700 um. In run signoff-2 such a net carried 0.58 pF at ss_100C_1v60, gave its registers 2.3 ns of clock slew and its cluster buffers 1.8 ns of delay. Every last-level net of every clock is split alike, so that each branch gains the same one stage.
set split_master [[ord::get_db] findMaster $::env(CTS_SPLIT_BUFFER)]
set split_limit $::env(CTS_SPLIT_SINKS)
set split_nets {}
foreach net [$block getNets] {
    if {[string match clknet_*__leaf_* [$net getName]]} {
        lappend split_nets $net
    }
}
set splits 0
foreach net $split_nets {
    set keyed {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list $x $y $iterm]
    }
    set tiles [cut_tiles $keyed $split_limit]

    # Drive each tile from a buffer at its centre
    set index 0
    foreach tile $tiles {
        set name "[$net getName]_split_$index"
        set buffer [odb::dbInst_create $block $split_master $name]
        set tile_net [odb::dbNet_create $block "${name}_net"]
        $tile_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tile_net
        set sum_x 0
        set sum_y 0
        foreach item $tile {
            lassign $item x y iterm
            $iterm disconnect
            $iterm connect $tile_net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $tile]}] [expr {$sum_y / [llength $tile]}]
        $buffer setPlacementStatus PLACED
        incr index
        incr splits
    }
}
global_connect
utl::info FLW 511 "[llength $split_nets] last-level clock nets split by $splits buffers"

# Collect the nets that a clock net reaches
source $::env(FLOW_SCRIPTS)/clock_nets.tcl

# Give each SRAM clock pin a leaf buffer of its own at the pin
# The buffer takes its input from the net that feeds the leaf driver of the nearest register, so that the macro is clocked one stage after that driver's input, as the register is. A pin hung on a leaf net itself lay up to 775 um from the leaf and broke the clock slew limit.
set sram_buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set sram_buffers 0
foreach item $sram_pins {
    lassign $item iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach net [clock_nets [$block findNet $net_name]] {
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] ne "CLK"} continue
            if {![string match sky130_fd_sc_hd__sdfxtp_* [[[$load getInst] getMaster] getName]]} continue
            lassign [$load getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 502 "No leaf of $net_name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    # Find the leaf driver's own input net
    set driver ""
    foreach candidate [$best getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
            set driver [$candidate getInst]
        }
    }
    set feed ""
    if {$driver ne ""} {
        set input_name [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set feed [[$driver findITerm $input_name] getNet]
    }
    if {$feed eq "" || $feed eq "NULL"} {
        set feed $best
    }

    # Place the buffer at the pin and drive the pin alone
    set macro_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $sram_buffer_master "[string map {/ _} $macro_name]_${pin_name}_buffer"]
    set leaf [odb::dbNet_create $block "[string map {/ _} $macro_name]_${pin_name}_clock"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
    utl::info FLW 503 "$macro_name/$pin_name buffered from [$feed getName], its nearest register [format %.0f [expr {$best_distance / double($dbu)}]] um away"
}
global_connect
utl::info FLW 508 "$sram_buffers SRAM clock pin buffers"

# Drive each other clock from a strong buffer at its pin
# The tree's root lies at the centre of its sinks, up to 2 mm from the pin, which the port's own driver would drive with a 1.3 ns slew.
foreach clock_port {axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set bterm [$block findBTerm $clock_port]
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads \
        -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]] \
        -buffer_name ${clock_port}_pin_buffer -net_name ${clock_port}_pin_net
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Delay axi_clk's tree and the lane trees towards core_clk's mean arrival at the slow corner
# Paths between axi_clk and core_clk are timed as synchronous, and in scan shift and capture one test clock drives all six pins, so the smaller trees are delayed by clock buffers at their roots. A lane tree stops short of its own insertion limit, which lane input hold depends on.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc latest_clock_arrival {clock} {
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}
# Take the first delay buffer off a clock port again
proc remove_delay_buffer {port_net} {
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set delayed_net [[$buffer findITerm X] getNet]
    foreach iterm [$delayed_net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed_net
    estimate_parasitics -placement
}

# Balance each clock with coarse steps first, then fine ones
# axi_clk takes clkbuf_2 steps of about 0.25 ns, fine enough for its 0.1 ns balance. A lane takes clock delay cells of about 0.8 ns, and clkbuf_2 steps once the next delay cell would carry its tree past its ceiling, so that it ends within a fine step of the ceiling. Each step costs a new estimate of the whole design.
set balances [list axi_clk $::env(CTS_AXI_BALANCE) 1e9 {sky130_fd_sc_hd__clkbuf_2}]
foreach lane {0 1 2 3} {
    lappend balances lane_clk$lane $::env(CTS_LANE_BALANCE) $::env(CTS_LANE_INSERTION_MAX) {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_2}
}
foreach {clock_name balance insertion_max delay_cells} $balances {
    set port_net [[$block findBTerm $clock_name] getNet]
    set target [expr {[mean_clock_arrival core_clk ss_100C_1v60] - $balance}]
    set added 0
    foreach delay_cell $delay_cells {
        while {[mean_clock_arrival $clock_name ss_100C_1v60] < $target} {
            lassign [[$block findBTerm $clock_name] getFirstPinLocation] found port_x port_y
            set loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
            insert_buffer -buffer_cell $delay_cell -load_pins $loads \
                -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]] \
                -buffer_name ${clock_name}_delay_$added -net_name ${clock_name}_delay_net_$added
            incr added
            estimate_parasitics -placement

            # Take the step back if it carries the tree past its insertion ceiling
            if {[latest_clock_arrival $clock_name] > $insertion_max} {
                remove_delay_buffer $port_net
                incr added -1
                utl::info FLW 509 "$clock_name: a further [string map {sky130_fd_sc_hd__ {}} $delay_cell] would pass its insertion ceiling of $insertion_max ns"
                break
            }
            if {$added > 40} {
                utl::error FLW 504 "$clock_name still arrives early after $added delay buffers"
            }
        }
    }
    utl::info FLW 505 "$clock_name: $added delay buffers, mean [format %.3f [mean_clock_arrival $clock_name ss_100C_1v60]] ns, latest [format %.3f [latest_clock_arrival $clock_name]] ns, against core_clk's mean [format %.3f [mean_clock_arrival core_clk ss_100C_1v60]] ns at ss_100C_1v60"
}
detailed_placement
estimate_parasitics -placement

# Save the trees before repair
write_db [file rootname $::env(OUTPUT_DB)]_tree.odb

# Read the constraints again with the tree built
# Port delays now count from each clock's mean arrival, and the reference pins are chosen once, here.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Report the trees before repair
report_clock_skew -setup -scenes ss_100C_1v60
report_clock_skew -hold -scenes ff_n40C_1v95
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance with scan enable and test mode free
# Both are held by case analysis in the functional constraints, which would leave the clock gate copies' test enables and the scan enable tree unrepaired.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# Repair setup at both corners with scan held off
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Repair hold with scan enable free, so that shift paths along the chains are repaired too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the repaired trees
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUTPUT_DB)
