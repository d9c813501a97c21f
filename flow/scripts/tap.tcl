# Well taps

source $::env(FLOW_SCRIPTS)/load.tcl

# Place taps and connect them
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect

write_db $::env(OUTPUT_DB)
