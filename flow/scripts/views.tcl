# Hand-off views at one corner

# Read one corner only, so that the timing model holds that corner's delays alone
set corner $::env(VIEW_CORNER)
set outputs $::env(VIEWS_OUT)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Extract the routed wires
# The platform's extraction rules are nominal, so the slow and fast views differ in their cells only.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $outputs/barwon_bdm_$corner.spef
read_spef $outputs/barwon_bdm_$corner.spef

# Write the timing model
write_timing_model -library_name barwon_bdm_$corner -cell_name barwon_bdm $outputs/barwon_bdm_$corner.lib

# Write the abstract and the netlist once, with the typical corner
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $outputs/barwon_bdm.lef
    write_verilog $outputs/barwon_bdm.v
}
