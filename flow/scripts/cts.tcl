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

    # Cut the sinks into columns by x, then each column into tiles by y
    set columns [expr {int(ceil(sqrt($count)))}]
    set keyed {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list $x $y $iterm]
    }
    set keyed [lsort -real -index 0 $keyed]
    set per_column [expr {int(ceil([llength $keyed] / double($columns)))}]
    set tiles {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lsort -real -index 1 [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        set rows [expr {int(ceil([llength $members] / double($gate_limit)))}]
        set per_row [expr {int(ceil([llength $members] / double(max($rows, 1))))}]
        for {set row 0} {$row < $rows} {incr row} {
            lappend tiles [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        }
    }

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
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# Build the trees of all six clocks
# The tree builder takes clock gates as macro sinks and clusters them apart from the registers. Only the strongest clock buffer is used above the leaves, since the weaker ones drove the wide levels with slews near 1 ns.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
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

# Collect the nets that a clock net reaches through buffers and inverters alone
proc ungated_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend found $current
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {__(clkbuf|buf|clkinv|inv)_} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Hang each SRAM clock pin on the nearest leaf net of the ungated tree
# A leaf net is one that drives flop clock pins directly.
foreach item $sram_pins {
    lassign $item iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach net [ungated_nets [$block findNet $net_name]] {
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
    $iterm connect $best
    utl::info FLW 503 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.0f [expr {$best_distance / double($dbu)}]] um from its nearest flop"
}

# Drive each clock from a strong buffer at its pin
# The tree's root lies at the centre of its sinks, up to 2 mm from the pin, which the port's own driver would drive with a 1.3 ns slew.
foreach clock_port {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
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

# Delay axi_clk's tree to core_clk's mean arrival at the slow corner
# Paths between the two clocks are timed as synchronous, and the axi_clk tree is far smaller, so a chain of clock buffers at its root makes up the difference.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set axi_port_net [[$block findBTerm axi_clk] getNet]
set added 0
while {[mean_clock_arrival axi_clk ss_100C_1v60] < [mean_clock_arrival core_clk ss_100C_1v60] - $::env(CTS_AXI_BALANCE)} {
    lassign [[$block findBTerm axi_clk] getFirstPinLocation] found port_x port_y
    set loads [get_pins -of_objects [get_nets [$axi_port_net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $loads \
        -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]] \
        -buffer_name axi_clk_delay_$added -net_name axi_clk_delay_net_$added
    incr added
    if {$added > 40} {
        utl::error FLW 504 "axi_clk still arrives early after $added delay buffers"
    }
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 505 "axi_clk: $added delay buffers, mean [format %.3f [mean_clock_arrival axi_clk ss_100C_1v60]] ns against core_clk [format %.3f [mean_clock_arrival core_clk ss_100C_1v60]] ns at ss_100C_1v60"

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
