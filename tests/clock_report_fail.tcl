# Late register clock for the clock report

# Find the lowest-named Gray write pointer flop of lane 0
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first u_lane_rx_0/write_pointer_gray $name] == 0 && ($register eq "" || $name < $register_name)} {
        set register $inst
        set register_name $name
    }
}
if {$register eq ""} {
    utl::error FLW 911 "No write pointer flop in u_lane_rx_0"
}

# Move its clock pin behind a chain of delay buffers
# The chain is placed on the flop, so that it adds cell delay and almost no wire.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create $block $master test_clock_chain_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block test_clock_chain_net_$stage]
    [$buffer findITerm X] connect $net
}
$clock_pin connect $net
puts "Clocked $register_name through 8 sky130_fd_sc_hd__dlygate4sd3_1"
write_db $::env(OUTPUT_DB)
