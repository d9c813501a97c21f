# Parasitics read-back in OpenSTA

source [file join [file dirname [info script]] views_ports.tcl]
set view "parasitics [file tail $::env(VIEW_FILE)]"
require $view {VIEW_FILE VIEW_CORNER NETLIST_FILE VIEWS_SRAM_LIB PDK_ROOT}

# Link the netlist at the corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__$::env(VIEW_CORNER).lib
read_liberty $::env(VIEWS_SRAM_LIB)
read_verilog $::env(NETLIST_FILE)
link_design barwon_bdm

# Read the parasitics
puts "Reading $::env(VIEW_FILE)"
if {[catch {read_spef $::env(VIEW_FILE)} message]} {
    give_up $view read $message
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]

# Accept an unannotated driver only where its net has no load
# Dummy clock loads, unused tie cells, unread ports and unused SRAM outputs have no wire to extract.
set drivers 0
set floating 0
set loaded {}
set unknown {}
set partial -1
set stated -1
foreach line [split $listing \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> stated]} continue
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr drivers
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        lappend unknown $name
        continue
    }
    set loads 0
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input"} {
            incr loads
        }
    }
    foreach load [get_ports -quiet -of_objects $net] {
        if {[get_property $load direction] eq "output"} {
            incr loads
        }
    }
    if {$loads} {
        lappend loaded $name
    } else {
        incr floating
    }
}
result listing [expr {$stated == $drivers && $partial >= 0}] "$drivers unannotated drivers listed of $stated stated"
result "listed drivers" [expr {![llength $unknown]}] "[llength $unknown] without a net in the netlist [lrange $unknown 0 4]"
result "partly annotated" [expr {$partial == 0}] "$partial drivers"
result "unannotated loads" [expr {![llength $loaded]}] \
    "$floating unannotated drivers without load, [llength $loaded] with loads [lrange $loaded 0 4]"
finish $view
