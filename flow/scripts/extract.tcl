# Extraction at the slow and fast corners

# Give the cut layers their resistance
# The technology LEF gives the cut layers no resistance, so without this every via would extract as a short.
set tech [ord::get_db_tech]
foreach {layer_name ohms} $::env(ECO_CUT_RESISTANCE) {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        utl::error FLW 704 "No cut layer $layer_name in the technology"
    }
    $layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Extract each corner with its own rules and read the result into that corner
proc extract_corners {prefix} {
    foreach {corner rules} [list ss_100C_1v60 $::env(ECO_SLOW_RULES) ff_n40C_1v95 $::env(ECO_FAST_RULES)] {
        set start [clock seconds]
        extract_parasitics -ext_model_file $rules
        write_spef ${prefix}_$corner.spef
        read_spef -corner $corner ${prefix}_$corner.spef
        step_done "Extraction at $corner" $start
    }
}

# Report a step's run time and the peak memory so far
proc step_done {name start} {
    set status_file [open /proc/self/status]
    set status [read $status_file]
    close $status_file
    if {![regexp {VmHWM:\s+(\d+)} $status match peak_kb]} {
        utl::error FLW 701 "No peak memory in /proc/self/status"
    }
    utl::info FLW 702 [format "%s took %d s, peak memory %.1f GB" $name [expr {[clock seconds] - $start}] [expr {$peak_kb / 1048576.0}]]
}
