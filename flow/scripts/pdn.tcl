# Power grid

source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the cells and SRAMs to the supplies
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Build the cell grid, met4 straps upright and met5 straps across
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 2.0}]
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch $::env(PDN_MET5_PITCH) -offset $::env(PDN_MET5_OFFSET)
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Drop met5 onto the met4 ring of each SRAM
define_pdn_grid -name sram_grid -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

# Cut the rows at each SRAM and its halo
# The met1 followpins run along the rows, so rows left under the SRAMs put rails across the macros' own met1.
cut_rows -halo_width_x $::env(PDN_MACRO_HALO_X) -halo_width_y $::env(PDN_MACRO_HALO_Y)

# Keep the strap ends that reach past the last via, since they carry the supply pins
pdngen -skip_trim

# Make a supply pin of each strap end on the core boundary
# Only the ends are pins, so that an IR analysis feeds the grid where the chip grid joins it.
set core [$block getCoreArea]
set pin_length [expr {round(2.0 * $dbu)}]
foreach net_name {vccd1 vssd1} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set layer [$box getTechLayer]
            set ends {}
            if {[$layer getName] eq "met4"} {
                if {[$box yMin] <= [$core yMin]} {
                    lappend ends [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $pin_length}]]
                }
                if {[$box yMax] >= [$core yMax]} {
                    lappend ends [list [$box xMin] [expr {[$box yMax] - $pin_length}] [$box xMax] [$box yMax]]
                }
            } elseif {[$layer getName] eq "met5"} {
                if {[$box xMin] <= [$core xMin]} {
                    lappend ends [list [$box xMin] [$box yMin] [expr {[$box xMin] + $pin_length}] [$box yMax]]
                }
                if {[$box xMax] >= [$core xMax]} {
                    lappend ends [list [expr {[$box xMax] - $pin_length}] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach end $ends {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer {*}$end
                $bpin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    utl::info FLW 301 "$net_name has $pins pins at strap ends"
    if {$pins == 0} {
        utl::error FLW 302 "$net_name reaches no core edge"
    }
}

write_db $::env(OUTPUT_DB)
