# Scan enable settling report

# scan_en must reach the test enable of every scan flop and clock gate within 40% of the
# 50 ns test period after its pin, 20 ns, so that capture after a scan load starts from a
# settled enable. Every mode holds scan_en by case analysis, so no sign-off mode times it.
# The report times scan_en alone with the test clock and the 5% late derate, and reads the
# late arrival at each SCE pin less the late arrival at the port's buffer, rising and falling.
# Without SPEF_FILE the wires are estimated from placement.

# Check the inputs and define the result procedure
source [file join [file dirname [info script]] corner_inputs.tcl]
set limit 20.0

# Load one corner with the test clock and scan_en free
# The report writes its own few constraints: the mode's files give scan_en an input delay against the mean clock arrival, which OpenSTA then neither propagates once the case analysis is released nor lets a script replace. The port's edge is time zero here.
puts "Reading $::env(INPUT_DB) at $corner"
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
create_clock -name test_clk -period 50.0 [get_ports {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_input_delay 0.0 -clock test_clk [get_ports scan_en]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports scan_en]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
load_parasitics $spef

# Update the timing in full before reading any arrival
# Reading a pin's arrival straight after read_spef on the final database crashed OpenROAD (signal 11 in Graph::pinVertices). After a full update it read all 10,739 test enables.
report_worst_slack -max

# Read the arrival at the port's own buffer, which is the port's arrival
# An antenna diode on the port's net is no load for timing and is left out.
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set port_loads {}
foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sky130_fd_sc_hd__diode_2"} {
        lappend port_loads $pin
    }
}
set port_arrival ""
if {[llength $port_loads] == 1} {
    foreach edge {rise fall} {
        set value [get_property [lindex $port_loads 0] arrival_max_$edge]
                if {[string is double -strict $value] && abs($value) < 1e6 && ($port_arrival eq "" || $value < $port_arrival)} {
            set port_arrival $value
        }
    }
}
if {$port_arrival eq ""} {
    result "scan_en port" 0 "no single load with an arrival on the port's net ([llength $port_loads] loads)"
    puts "SCAN ENABLE REPORT FAILED at $corner"
    exit 1
}

# Read the latest arrival at every test enable
set pins 0
set latest 0.0
set latest_pin ""
set unreached {}
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![string match sky130_fd_sc_hd__sdfxtp_* $master] && ![string match sky130_fd_sc_hd__sdlclkp_* $master]} continue
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == SCE"]
    incr pins
    set arrival ""
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6 && ($arrival eq "" || $value > $arrival)} {
            set arrival $value
        }
    }
    if {$arrival eq ""} {
        lappend unreached [get_full_name $pin]
        continue
    }
    set delay [expr {$arrival - $port_arrival}]
    if {$delay > $latest} {
        set latest $delay
        set latest_pin [get_full_name $pin]
    }
}

# Report
result "scan_en reach" [expr {$pins > 0 && [llength $unreached] == 0}] "[expr {$pins - [llength $unreached]}] of $pins test enables reached [lrange $unreached 0 2]"
result "scan_en settling" [expr {$pins > [llength $unreached] && $latest <= $limit}] "latest [format %.3f $latest] ns after the pin at $latest_pin, limit $limit ns"
if {$failures} {
    puts "SCAN ENABLE REPORT FAILED at $corner: $failures items missed"
    exit 1
}
puts "SCAN ENABLE REPORT PASSED at $corner"
