# Moved unit for the floorplan check

# Copy the placed design with every soft_out cell moved to the south-west corner
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {[string first u_soft_out/ [$inst getName]] == 0} {
        $inst setLocation 20000 20000
        incr moved
    }
}
if {$moved == 0} {
    utl::error FLW 902 "No soft_out cell to move"
}
puts "Moved $moved soft_out cells"
write_db $::env(EDITED_DB)
