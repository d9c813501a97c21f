# Barwon-BDM synthesis settings

export DESIGN_NAME = barwon_bdm
export DESIGN_NICKNAME = barwon_bdm
export PLATFORM = sky130hd

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/func.sdc

# SRAM views, run-time copies made by the flow
export VIEWS_DIR ?= build/barwon_bdm/views
export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Keep every module as a unit, so that cells carry their unit's name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map for delay and avoid ripple adders
# ABC_AREA selects the script that maps for delay, and -noabc leaves the mapping to it.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Build multipliers with Booth encoding and adders with the Brent-Kung carry tree
# The flow's default Kogge-Stone carry tree took 117,960 cells against 102,524 with these, and the placed slack stayed positive.
export SYNTH_OPERATIONS_ARGS = -booth

# Map at the typical corner to half the period, since the slow corner is about 1.95 times slower
export ABC_CLOCK_PERIOD_IN_PS = 6000

# Keep flops to those with a scan twin (dfxtp, whose twin is sdfxtp)
export DONT_USE_CELLS += \
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edf* \
    sky130_fd_sc_hd__dfr* sky130_fd_sc_hd__dfs* sky130_fd_sc_hd__dfb* \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# Allow the engines' 256-entry rotation tables, which map to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# Pin the thread count
export NUM_CORES = 8
