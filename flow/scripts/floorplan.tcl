# Barwon-BDM floorplan

source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the outline from the synthesized area
# The aspect ratio option is height over width, so the long side runs west to east.
initialize_floorplan -site unithd \
    -utilization $::env(CORE_UTILIZATION) \
    -aspect_ratio [expr {1.0 / $::env(CORE_ASPECT_RATIO)}] \
    -core_space $::env(CORE_MARGIN)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Read the core outline
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]
set srams {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master} {
        lappend srams $inst
    }
}
utl::info FLW 101 "Found [llength $srams] SRAMs of ${macro_width} x ${macro_height} um"

# Lay out three columns at the east edge
set column_gap $::env(MACRO_COLUMN_GAP)
set column_x(2) [expr {$core_right - $::env(MACRO_EAST_MARGIN) - $macro_width}]
set column_x(1) [expr {$column_x(2) - $column_gap - $macro_width}]
set column_x(0) [expr {$column_x(1) - $column_gap - $macro_width}]
foreach column {0 1 2} {
    set column_x($column) [expr {round($column_x($column) * 200) / 200.0}]
}

# Lay out three rows between the port 0 channels
# Each top edge then moves to the nearest routable offset on the 6.9 um grid.
set port_channel $::env(MACRO_PORT_CHANNEL)
set logic_channel [expr {($core_top - $core_bottom - 2 * $port_channel - 3 * $macro_height) / 2.0}]
set grid_pitch $::env(MACRO_TOP_PITCH)
set grid_offset $::env(MACRO_TOP_OFFSET)
foreach row {0 1 2} {
    set planned_top [expr {$core_bottom + $port_channel + ($row + 1) * $macro_height + $row * $logic_channel}]
    set top [expr {round(($planned_top - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
    set row_y($row) [expr {$top - $macro_height}]
}
utl::info FLW 102 "Logic channels of [format %.1f $logic_channel] um, port 0 channels of $port_channel um"

# Place each SRAM in its slot
# Burst pages fill the first two columns row by row, and symbol buffers take the third column: engine 0 in row 0, engine 1 in row 2 and engine 2 in the ninth slot.
# Row 0 stands upright and rows 1 and 2 are flipped, so that every port 1 data edge faces a logic channel.
array set symbol_row {0 0 1 2 2 1}
foreach inst $srams {
    set name [$inst getName]
    if {[regexp {u_burst_ram_(\d+)/} $name -> page]} {
        set row [expr {$page / 2}]
        set column [expr {$page % 2}]
    } elseif {[regexp {u_symbol_ram_(\d+)/} $name -> engine]} {
        set row $symbol_row($engine)
        set column 2
    } else {
        utl::error FLW 103 "SRAM $name has no slot"
    }
    set orientation [expr {$row == 0 ? "R0" : "MX"}]
    set x $column_x($column)
    place_macro -macro_name $name -location [list $x $row_y($row)] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 104 "$name in row $row column $column at ($x, $row_y($row)) $orientation"
}

# Keep the placer out of the column gaps
foreach row {0 1 2} {
    foreach column {0 1} {
        set gap_left [expr {$column_x($column) + $macro_width}]
        set gap_right $column_x([expr {$column + 1}])
        create_blockage -soft -region [list $gap_left $row_y($row) $gap_right [expr {$row_y($row) + $macro_height}]]
    }
}

# Buffer the ports
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name input_${port} -net_name ${port}_buffered
}

# Spread the tie cells
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Place the north pins
# Resets and scan lie over the west strip, and the two clocks over the first column gap.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set strip_right [expr {$column_x(0) - 10.0}]
set clock_left [expr {$column_x(0) + $macro_width + 5.0}]
set clock_right [expr {$column_x(1) - 5.0}]
set north_pins {core_rst_n axi_rst_n scan_en test_mode}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $north_pins -region top:${core_left}-${strip_right} -group -order
set_io_pin_constraint -pin_names {core_clk axi_clk} -region top:${clock_left}-${clock_right} -group -order

# Place the west pins, lane 0 in the north, each lane in its own slot of the middle half of the edge
# The lanes stand close together, so that lane_align and capture beside them are near all four.
set lane_span [expr {$::env(LANE_PIN_SPAN) / 4.0}]
set lane_middle [expr {($core_top + $core_bottom) / 2.0}]
foreach lane {0 1 2 3} {
    set lane_pins {}
    for {set bit 15} {$bit >= 8} {incr bit -1} {
        lappend lane_pins "lane_data${lane}\[$bit\]"
    }
    lappend lane_pins lane_valid${lane} lane_clk${lane} lane_marker${lane} lane_rst_n${lane}
    for {set bit 7} {$bit >= 0} {incr bit -1} {
        lappend lane_pins "lane_data${lane}\[$bit\]"
    }
    set lane_center($lane) [expr {$lane_middle + (1.5 - $lane) * $lane_span}]
    set lane_top [expr {$lane_center($lane) + 40.0}]
    set lane_bottom [expr {$lane_center($lane) - 40.0}]
    set_io_pin_constraint -pin_names $lane_pins -region left:${lane_bottom}-${lane_top} -group -order
}

# Place the east pins beside soft_out, in the ninth slot, or in channel 2 when a third engine fills that slot
set soft_pins {soft_valid soft_ready soft_first soft_last}
foreach bit {0 1} {
    lappend soft_pins "soft_count\[$bit\]"
}
foreach bit {0 1 2 3} {
    lappend soft_pins "soft_tag\[$bit\]"
}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend soft_pins "soft_llr\[$bit\]"
}
if {[llength $srams] > 8} {
    set soft_bottom [expr {$row_y(1) + $macro_height}]
    set soft_top $row_y(2)
} else {
    set soft_bottom $row_y(1)
    set soft_top [expr {$row_y(1) + $macro_height}]
}
set_io_pin_constraint -pin_names $soft_pins -region right:${soft_bottom}-${soft_top} -group -order

# Place the south pins under the west strip
set axi_pins {}
foreach port {awaddr araddr} {
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend axi_pins "s_axi_${port}\[$bit\]"
    }
}
lappend axi_pins s_axi_awvalid s_axi_awready s_axi_arvalid s_axi_arready
for {set bit 0} {$bit < 32} {incr bit} {
    lappend axi_pins "s_axi_wdata\[$bit\]"
}
foreach bit {0 1 2 3} {
    lappend axi_pins "s_axi_wstrb\[$bit\]"
}
lappend axi_pins s_axi_wvalid s_axi_wready s_axi_bvalid s_axi_bready "s_axi_bresp\[0\]" "s_axi_bresp\[1\]"
for {set bit 0} {$bit < 32} {incr bit} {
    lappend axi_pins "s_axi_rdata\[$bit\]"
}
lappend axi_pins "s_axi_rresp\[0\]" "s_axi_rresp\[1\]" s_axi_rvalid s_axi_rready
set_io_pin_constraint -pin_names $axi_pins -region bottom:${core_left}-${strip_right} -group -order
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

# Fence each unit in a region that follows the data flow
# Flat instance names keep their unit path, with escaped brackets, so members are found by name prefix.
# Lanes sit at their pins, alignment and capture beside them, the estimator against the first macro column, each engine in its channel clear of the macros' staging bands, soft_out in the ninth slot at the east pins, and the counters and AXI slave above the south pins. The buffer pool, reset control and the glue stay free, so that staging flops can sit in the bands beside their macros.
proc add_region {name prefixes box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box left bottom right top
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    set area 0.0
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string first $prefix [$inst getName]] == 0} {
                $group addInst $inst
                incr members
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
                break
            }
        }
    }
    set box_area [expr {($right - $left) * ($top - $bottom)}]
    if {$members == 0} {
        utl::error FLW 105 "Region $name has no members"
    }
    utl::info FLW 106 "Region $name: $members cells, [format %.0f $area] um2 in [format %.0f $left] [format %.0f $bottom] [format %.0f $right] [format %.0f $top], [format %.1f [expr {100.0 * $area / $box_area}]]% full"
}

# Bound the regions
set band $::env(STAGING_BAND)
set strip_left [expr {$core_left + 2.0}]
set estimator_width $::env(ESTIMATOR_REGION_WIDTH)
set estimator_height $::env(ESTIMATOR_REGION_HEIGHT)
set channel_right [expr {$core_right - 2.0}]

# Fence the lanes, alignment and capture together at the west pins
# The placer counts every tap of the core as fixed area inside each region, about 152,000 um2, so a region smaller than that cannot be placed, and each lane has no region of its own. Its pins hold each lane's logic beside them.
add_region lanes {u_lane_rx_0/ u_lane_rx_1/ u_lane_rx_2/ u_lane_rx_3/ u_lane_align/ u_burst_capture/} \
    [list $strip_left [expr {$lane_middle - 2.0 * $lane_span}] [expr {$strip_left + $::env(LANE_REGION_DEPTH)}] [expr {$lane_middle + 2.0 * $lane_span}]]

# Fence the estimator against the first macro column, between the two channels
set estimator_right [expr {$column_x(0) - $band}]
add_region estimator {u_estimator/} \
    [list [expr {$estimator_right - $estimator_width}] [expr {$lane_middle - $estimator_height / 2.0}] $estimator_right [expr {$lane_middle + $estimator_height / 2.0}]]

# Fence each engine in its channel, clear of the staging bands along the macro edges
add_region engine_0 [list {g_engine\[0\].u_correction_engine/}] \
    [list $column_x(0) [expr {$row_y(0) + $macro_height + $band}] $channel_right [expr {$row_y(1) - $band}]]
add_region engine_1 [list {g_engine\[1\].u_correction_engine/}] \
    [list $column_x(0) [expr {$row_y(1) + $macro_height + $band}] $channel_right [expr {$row_y(2) - $band}]]

# Fence the buffer pool's read muxes with engine 0, in the channel that four of the six pages read into
# Placed freely, the muxes packed the rows above u_burst_ram_2, where the pages' data crossed from the first channel to the second (run place-5). In the first channel only pages 4 and 5 and engine 1's result cross.
proc read_mux_cells {} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_buffer_pool/(timing_read_data|frequency_read_data|engine_read_data)\\\[} [$inst getName]]} {
            lappend queue $inst
        }
    }
    while {[llength $queue] > 0} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set name [$source getName]
                if {[dict exists $found $name] || [string first u_buffer_pool/ $name] != 0} {
                    continue
                }
                if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
                    continue
                }
                dict set found $name $source
                lappend queue $source
            }
        }
    }
    return [dict values $found]
}
set read_mux [read_mux_cells]
set engine_0_group [$block findGroup engine_0]
set read_mux_area 0.0
foreach inst $read_mux {
    $engine_0_group addInst $inst
    set master [$inst getMaster]
    set read_mux_area [expr {$read_mux_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
if {[llength $read_mux] == 0} {
    utl::error FLW 107 "The buffer pool has no read mux cells"
}
utl::info FLW 108 "Read mux: [llength $read_mux] cells, [format %.0f $read_mux_area] um2 with engine 0"

# Fence soft_out in the ninth slot, beside the east pins
if {[llength $srams] == 8} {
    add_region soft_out {u_soft_out/} [list [expr {$column_x(2) + 10.0}] [expr {$row_y(1) + 10.0}] $channel_right [expr {$row_y(1) + $macro_height - 10.0}]]
}

# Fence the counters and the AXI slave above the south pins
add_region control {u_counters/ u_axi_regs/} \
    [list $strip_left [expr {$core_bottom + 2.0}] [expr {$strip_left + $::env(CONTROL_REGION_WIDTH)}] [expr {$core_bottom + 2.0 + $::env(CONTROL_REGION_HEIGHT)}]]

# Write the floorplan
write_db $::env(OUTPUT_DB)
