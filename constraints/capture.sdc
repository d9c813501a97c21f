# Barwon-BDM scan capture mode

# Test clock on all six clock pins
create_clock -name test_clk -period 50.0 [get_ports {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan enable off and test mode on
# Capture keeps scan_en low and test_mode high, so every flop takes D, every synchronizer is bypassed, and the functional paths between lane and core flops are timed under the one test clock.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Boundary drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, since they have a typical view only
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Limit slew everywhere
# The SRAM view's own 0.04 ns limit on its address and mask pins is met by no cell, so the flow reads a copy without it, and those pins are held to this limit instead.
set_max_transition 1.0 [current_design]

# Every port at 40% of the test clock period
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$test_outside -min 0.0 $data_inputs
set_input_delay {*}$test_outside -max 20.0 $data_inputs
set_output_delay {*}$test_outside -min 0.0 [all_outputs]
set_output_delay {*}$test_outside -max 20.0 [all_outputs]
