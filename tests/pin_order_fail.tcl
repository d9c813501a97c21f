# Port without a pin for the pin order

# Remove the pin of soft_valid and keep its port
read_db $::env(INPUT_DB)
set bterm [[ord::get_db_block] findBTerm soft_valid]
if {$bterm eq "NULL"} {
    utl::error FLW 961 "No port soft_valid"
}
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
puts "Removed the pin of soft_valid"
write_db $::env(OUTPUT_DB)
