# Design load for each stage

# Read the slow and fast corners
define_corners ss_100C_1v60 ff_n40C_1v95
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner ss_100C_1v60 $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss_100C_1v60 $::env(SRAM_LIB)
read_liberty -corner ff_n40C_1v95 $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff_n40C_1v95 $::env(SRAM_LIB)

# Read the previous stage and the functional constraints
# Stages after the clock tree read the constraints with propagated clocks and port delays from the mean arrival.
read_db $::env(INPUT_DB)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# Set wire parasitics and the cells that repair may not use
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
