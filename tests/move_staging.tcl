# Moved staging flop for the floorplan check

# Copy the placed design with the flop behind dout1[7] of u_burst_ram_0 moved 300 um from its pin
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
    if {[string match u_buffer_pool/u_burst_ram_0/* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set macro $inst
    }
}
if {$macro eq ""} {
    utl::error FLW 903 "No macro u_burst_ram_0"
}
set flop ""
foreach load [[[$macro findITerm "dout1\[7\]"] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        set flop [$load getInst]
    }
}
if {$flop eq ""} {
    utl::error FLW 904 "No flop on dout1\[7\] of [$macro getName]"
}
lassign [$flop getLocation] x y
set distance [expr {300 * [$block getDbUnitsPerMicron]}]
if {$x - $distance < [[$block getCoreArea] xMin]} {
    set distance [expr {-$distance}]
}
$flop setLocation [expr {$x - $distance}] $y
puts "Moved [$flop getName] by [expr {$distance / [$block getDbUnitsPerMicron]}] um"
write_db $::env(EDITED_DB)
