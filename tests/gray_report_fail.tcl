# Distant synchronizer flop for the Gray report

# Find bit 2 of lane 1's write pointer synchronizer, first stage
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_lane\[1\]\.u_write_pointer_sync/stage1\[2\]} $name]} {
        set flop $inst
        set flop_name $name
    }
}
if {$flop eq ""} {
    utl::error FLW 912 "No first-stage flop for bit 2 of lane 1's write pointer"
}

# Move it 2 mm east, or west where the die ends first
set distance [expr {2000 * [$block getDbUnitsPerMicron]}]
lassign [$flop getLocation] x y
if {[[$flop getBBox] xMax] + $distance > [[$block getDieArea] xMax]} {
    set distance [expr {-$distance}]
}
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + $distance}] $y
puts "Moved $flop_name by [expr {$distance / [$block getDbUnitsPerMicron]}] um"
write_db $::env(OUTPUT_DB)
