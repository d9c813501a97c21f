# Netlist read-back in OpenROAD

source [file join [file dirname [info script]] views_ports.tcl]
set view "netlist [file tail $::env(VIEW_FILE)]"
require $view {VIEW_FILE PIN_ORDER_FILE PLATFORM_DIR VIEWS_SRAM_LEF VIEW_SUPPLY}
lassign [read_pin_order $view $::env(PIN_ORDER_FILE)] signals supplies die

# Read the cell and SRAM abstracts, then link the netlist
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_SRAM_LEF)
puts "Reading $::env(VIEW_FILE)"
if {[catch {read_verilog $::env(VIEW_FILE)} message]} {
    give_up $view read $message
}
if {[catch {link_design barwon_bdm} message]} {
    give_up $view link $message
}
set block [ord::get_db_block]

# Compare the ports with the pin order
# The netlist with supply pins carries vccd1 and vssd1 as ports, the other none.
set expected $signals
if {$::env(VIEW_SUPPLY)} {
    dict for {port direction} $supplies {
        dict set expected $port [list $direction]
    }
}
set wrong {}
set matched 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![dict exists $expected $port]} {
        lappend wrong "$port unexpected"
    } elseif {[string tolower [$bterm getIoType]] ne [lindex [dict get $expected $port] 0]} {
        lappend wrong "$port is [$bterm getIoType]"
    } else {
        incr matched
    }
}
result ports [expr {$matched == [dict size $expected] && ![llength $wrong]}] \
    "$matched of [dict size $expected] match [lrange $wrong 0 4]"

# Count the instances and the SRAMs
set instances 0
set macros 0
set unpowered 0
foreach inst [$block getInsts] {
    incr instances
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
    if {$::env(VIEW_SUPPLY)} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unpowered
            }
        }
    }
}
result instances [expr {$instances > 0 && $macros > 0}] "$instances instances, $macros SRAMs"
if {$::env(VIEW_SUPPLY)} {
    result "supply pins" [expr {$unpowered == 0}] "$unpowered unconnected instance supply pins"
}
finish $view
