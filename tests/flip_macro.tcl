# Flipped SRAM for the floorplan check

# Copy the placed design with the first upright SRAM flipped
read_db $::env(PLACED_DB)
set flipped ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [$inst getOrient] eq "R0"} {
        set flipped $inst
        break
    }
}
if {$flipped eq ""} {
    utl::error FLW 901 "No upright SRAM to flip"
}
set box [$flipped getBBox]
set x_min [$box xMin]
set y_min [$box yMin]
$flipped setPlacementStatus PLACED
$flipped setOrient MX

# Keep the SRAM on its own footprint, so that only the orientation differs
set moved [$flipped getBBox]
lassign [$flipped getLocation] x y
$flipped setLocation [expr {$x + $x_min - [$moved xMin]}] [expr {$y + $y_min - [$moved yMin]}]
$flipped setPlacementStatus FIRM
puts "Flipped [$flipped getName] to MX"
write_db $::env(EDITED_DB)
