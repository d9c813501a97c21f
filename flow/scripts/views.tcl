# Hand-off views at one corner

set corner $::env(VIEW_CORNER)
set start [clock seconds]

# Print progress with the time since the start
proc progress {message} {
    puts "views $::corner: $message ([expr {[clock seconds] - $::start}] s)"
}

# Read one corner only
# With several corners loaded, the timing model takes the slow delays at every corner and hides the fast corner's hold.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(VIEWS_SRAM_LIB)
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
progress "read [file tail $::env(VIEWS_DB)] and [file tail $::env(VIEWS_SDC)]"

# Set the via resistances from the kit's typical resistor deck
# The technology LEF gives the cut layers no resistance, so without these every via would extract as a short.
set deck $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
set file [open $deck]
set text [read $file]
close $file
foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\+ $parameter=(\[0-9.eE+-\]+)" $text -> ohms]} {
        utl::error FLW 951 "No $parameter in $deck"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "Cut layer $layer: $ohms ohm"
}

# Extract the routed wires with the kit's rules for this corner
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
progress "extracted with the $rules rules"
set spef $::env(HANDOFF_DIR)/barwon_bdm_$corner.spef
write_spef $spef
read_spef $spef
progress "wrote and read [file tail $spef]"

# Log the worst slacks that the model rests on
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model
write_timing_model -library_name barwon_bdm_$corner -cell_name barwon_bdm $::env(VIEWS_MODEL)
progress "wrote [file tail $::env(VIEWS_MODEL)]"
