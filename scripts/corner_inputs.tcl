# Report results and check the inputs of a corner report

set failures 0

proc result {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Check the inputs before reading anything
foreach name {INPUT_DB CORNER SRAM_LIB SDC_FILE PLATFORM_DIR PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL input: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
    puts "FAIL input: corner $corner is neither ss_100C_1v60 nor ff_n40C_1v95"
    exit 1
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
foreach file [list $::env(INPUT_DB) $cell_lib $::env(SRAM_LIB) $::env(SDC_FILE) $spef] {
    if {$file ne "" && ![file readable $file]} {
        puts "FAIL input: cannot read $file"
        exit 1
    }
}

# Read the corner's parasitics, or estimate them from placement without a SPEF
proc load_parasitics {spef} {
    if {$spef ne ""} {
        puts "Reading parasitics from $spef"
        read_spef $spef
    } else {
        puts "Estimating parasitics from placement, no SPEF given"
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
}

# Load the design at the corner with propagated clocks, and its parasitics
# A session holds one corner only, because OpenSTA mixes the delays of several loaded corners in these arrivals.
proc load_corner {} {
    global cell_lib spef corner
    puts "Reading $::env(INPUT_DB) at $corner"
    read_liberty $cell_lib
    read_liberty $::env(SRAM_LIB)
    read_db $::env(INPUT_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    load_parasitics $spef
}
