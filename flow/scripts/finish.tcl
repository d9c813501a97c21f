# Fill and final views

source $::env(FLOW_SCRIPTS)/load.tcl
set outputs [file dirname $::env(OUTPUT_DB)]

# Fill the empty sites
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# Connect every supply pin, fill and diodes included
global_connect
check_power_grid -net vccd1
check_power_grid -net vssd1

# Write the final database, the DEF for the stream-out and the netlist
write_db $::env(OUTPUT_DB)
write_def $outputs/final.def
write_verilog $outputs/final.v
write_verilog -include_pwr_gnd $outputs/final_power.v
