# Scan replacement

source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

# Swap every flop for its scan twin
# The chains are stitched by location after global placement, so SCD and SCE stay open until then.
set_dft_config -max_chains 12 -clock_mixing no_mix
scan_replace

# Count the flops by master
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdfxtp_* $master]} {
        incr scan_flops
    } elseif {[string match sky130_fd_sc_hd__*df* $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}
utl::info FLW 201 "$scan_flops scan flops"
if {[llength $plain_flops]} {
    utl::error FLW 202 "Flops without a scan twin: [join [lrange $plain_flops 0 9] {, }]"
}

write_db $::env(OUTPUT_DB)
