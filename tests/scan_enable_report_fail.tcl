# Open test enable for the scan enable report

# Copy the design with the first clock gate's test enable taken off scan_en
read_db $::env(INPUT_DB)
set opened ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] disconnect
        set opened [$inst getName]
        break
    }
}
if {$opened eq ""} {
    utl::error FLW 903 "No clock gate to edit"
}
puts "Opened the test enable of $opened"
write_db $::env(OUTPUT_DB)
