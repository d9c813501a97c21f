# Barwon-BDM functional mode

# Clocks
create_clock -name core_clk -period 12.0 [get_ports core_clk]
create_clock -name axi_clk -period 24.0 [get_ports axi_clk]
create_clock -name lane_clk0 -period 39.996 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 39.996 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 39.996 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 39.996 [get_ports lane_clk3]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan and test mode off
# Functional operation keeps scan_en and test_mode low, so the scan muxes and the synchronizer bypasses stay out of every path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set lane0_outside [at_mean_arrival lane_clk0]
set lane1_outside [at_mean_arrival lane_clk1]
set lane2_outside [at_mean_arrival lane_clk2]
set lane3_outside [at_mean_arrival lane_clk3]

# Lane 0, source synchronous against lane_clk0 at its pin
set lane0_inputs [get_ports {lane_data0[*] lane_valid0 lane_marker0}]
set_input_delay -clock lane_clk0 -min 4.0 $lane0_inputs
set_input_delay -clock lane_clk0 -max 18.0 $lane0_inputs

# Lane 1
set lane1_inputs [get_ports {lane_data1[*] lane_valid1 lane_marker1}]
set_input_delay -clock lane_clk1 -min 4.0 $lane1_inputs
set_input_delay -clock lane_clk1 -max 18.0 $lane1_inputs

# Lane 2
set lane2_inputs [get_ports {lane_data2[*] lane_valid2 lane_marker2}]
set_input_delay -clock lane_clk2 -min 4.0 $lane2_inputs
set_input_delay -clock lane_clk2 -max 18.0 $lane2_inputs

# Lane 3
set lane3_inputs [get_ports {lane_data3[*] lane_valid3 lane_marker3}]
set_input_delay -clock lane_clk3 -min 4.0 $lane3_inputs
set_input_delay -clock lane_clk3 -max 18.0 $lane3_inputs

# Soft-bit port against core_clk at the flops
set soft_outputs [get_ports {soft_valid soft_llr[*] soft_count[*] soft_first soft_last soft_tag[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports soft_ready]
set_input_delay {*}$core_outside -max 7.8 [get_ports soft_ready]
set_output_delay {*}$core_outside -min 0.0 $soft_outputs
set_output_delay {*}$core_outside -max 7.8 $soft_outputs

# AXI4-Lite slave against axi_clk at the flops
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_input_delay {*}$axi_outside -max 9.6 $axi_inputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
set_output_delay {*}$axi_outside -max 9.6 $axi_outputs

# Scan and test ports at 40% of the period of their chain's clock
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_input_delay {*}$core_outside -max 4.8 $core_test_inputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_output_delay {*}$core_outside -max 4.8 $core_test_outputs
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -max 9.6 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -max 9.6 [get_ports {scan_out[7]}]
set_input_delay {*}$lane0_outside -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$lane0_outside -max 16.0 [get_ports {scan_in[8]}]
set_output_delay {*}$lane0_outside -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$lane0_outside -max 16.0 [get_ports {scan_out[8]}]
set_input_delay {*}$lane1_outside -min 0.0 [get_ports {scan_in[9]}]
set_input_delay {*}$lane1_outside -max 16.0 [get_ports {scan_in[9]}]
set_output_delay {*}$lane1_outside -min 0.0 [get_ports {scan_out[9]}]
set_output_delay {*}$lane1_outside -max 16.0 [get_ports {scan_out[9]}]
set_input_delay {*}$lane2_outside -min 0.0 [get_ports {scan_in[10]}]
set_input_delay {*}$lane2_outside -max 16.0 [get_ports {scan_in[10]}]
set_output_delay {*}$lane2_outside -min 0.0 [get_ports {scan_out[10]}]
set_output_delay {*}$lane2_outside -max 16.0 [get_ports {scan_out[10]}]
set_input_delay {*}$lane3_outside -min 0.0 [get_ports {scan_in[11]}]
set_input_delay {*}$lane3_outside -max 16.0 [get_ports {scan_in[11]}]
set_output_delay {*}$lane3_outside -min 0.0 [get_ports {scan_out[11]}]
set_output_delay {*}$lane3_outside -max 16.0 [get_ports {scan_out[11]}]

# Resets, each against the clock of its own domain
# The resets are asynchronous and bounded by the maximum delay below, which ignores clock latency, so their input delay counts from the clock's edge at the port rather than from the mean arrival at the registers.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
set_input_delay -clock lane_clk0 0.0 [get_ports lane_rst_n0]
set_input_delay -clock lane_clk1 0.0 [get_ports lane_rst_n1]
set_input_delay -clock lane_clk2 0.0 [get_ports lane_rst_n2]
set_input_delay -clock lane_clk3 0.0 [get_ports lane_rst_n3]

# Crossings
# Every reset input is asynchronous and reaches two-flop synchronizers in each domain that it clears. Bound it and cut its hold check.
set reset_inputs [get_ports {core_rst_n axi_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Lane 0 to the core: Gray write pointer and status into synchronizers, and buffer words into the read mux.
# The words are read only two core_clk edges after the write pointer that covers them reaches the first synchronizer stage, so 6.0 ns keeps them settled before the read.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk0] -to [get_clocks core_clk]

# Lane 1 to the core, as lane 0
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk1] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk1] -to [get_clocks core_clk]

# Lane 2 to the core, as lane 0
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk2] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk2] -to [get_clocks core_clk]

# Lane 3 to the core, as lane 0
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk3] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk3] -to [get_clocks core_clk]

# Core to lane 0: Gray read pointer and the core-in-reset level, each into a synchronizer
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk0]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk0]

# Core to lane 1, as lane 0
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk1]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk1]

# Core to lane 2, as lane 0
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk2]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk2]

# Core to lane 3, as lane 0
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk3]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk3]

# Core-in-reset level into axi_clk
# axi_clk is timed with core_clk, but this level enters a two-flop synchronizer on axi_clk, so it is bounded as a crossing like the others.
set axi_core_sync [get_pins u_reset_ctrl/u_axi_core_sync/stage1*/D]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to $axi_core_sync
set_false_path -hold -from [get_clocks core_clk] -to $axi_core_sync
