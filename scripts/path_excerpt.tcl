# Worst-path excerpt

# Writes the worst setup paths of the functional mode and the worst read path of every SRAM,
# from dout1 to its staging register, for the run record. It judges nothing, but it fails when
# an input is missing or an SRAM has no timed read path.

# Check the inputs and define the result procedure
source [file join [file dirname [info script]] corner_inputs.tcl]

# Load one corner with propagated clocks and its parasitics
load_corner

# Report the worst setup path in full and the next ones by endpoint
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
if {$worst eq ""} {
    result "worst setup path" 0 "no timed path"
} else {
    puts "Worst setup path at $corner"
    report_checks -to [get_property $worst endpoint] -path_delay max -format full -digits 3 -fields {fanout cap slew}
}
puts "Worst setup endpoints at $corner"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 3

# Report each SRAM's worst read path
set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {[llength $macros] == 0} {
    result "SRAM read paths" 0 "no SRAM found"
}
foreach macro $macros {
    set name [get_full_name $macro]
    set pins [get_pins -of_objects $macro -filter "name =~ dout1*"]
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        result "$name read path" 0 "no timed path from dout1"
        continue
    }
    set path [lindex $paths 0]
    result "$name read path" 1 [format "slack %.3f ns, to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "Worst SRAM read path at $corner"
report_checks -from [get_pins -of_objects $macros -filter "name =~ dout1*"] -path_delay max -format full -digits 3

if {$failures > 0} {
    puts "PATH EXCERPT FAILED at $corner: $failures inputs missing"
    exit 1
}
puts "PATH EXCERPT WRITTEN at $corner"
