# Outline of 2:1 for the outline report

# Widen the die to twice its height, keeping the core's margins
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {[$die xMin] + 2 * [$die dy]}]
set core_right [expr {$die_right - ([$die xMax] - [$core xMax])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $die_right [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $core_right [$core yMax]]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts "Die widened to [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
write_db $::env(OUTPUT_DB)
