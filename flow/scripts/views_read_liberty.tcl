# Timing model read-back in OpenSTA

source [file join [file dirname [info script]] views_ports.tcl]
set view "timing model [file tail $::env(VIEW_FILE)]"
require $view {VIEW_FILE PIN_ORDER_FILE VIEW_CORNER}
lassign [read_pin_order $view $::env(PIN_ORDER_FILE)] signals supplies die

# Read the model and find its cell
puts "Reading $::env(VIEW_FILE)"
if {[catch {read_liberty $::env(VIEW_FILE)} message]} {
    give_up $view read $message
}
set library barwon_bdm_$::env(VIEW_CORNER)
set cell [get_lib_cells -quiet $library/barwon_bdm]
if {$cell eq ""} {
    give_up $view read "no cell barwon_bdm in a library $library"
}

# Compare the pins with the pin order
set wrong {}
dict for {port expected} $signals {
    set pin [$cell find_liberty_port $port]
    if {$pin eq "NULL"} {
        lappend wrong "$port missing"
    } elseif {[get_property $pin direction] ne [lindex $expected 0]} {
        lappend wrong "$port is [get_property $pin direction]"
    }
}
dict for {port direction} $supplies {
    set pin [$cell find_liberty_port $port]
    if {$pin eq "NULL" || ![$pin is_pwr_gnd]} {
        lappend wrong "$port is no supply pin"
    }
}
foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus] && ![dict exists $signals [get_name $pin]]} {
        lappend wrong "[get_name $pin] unexpected"
    }
}
result pins [expr {![llength $wrong]}] "[dict size $signals] signal and [dict size $supplies] supply pins expected [lrange $wrong 0 4]"

# Count the arcs by role
set roles {}
foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
}
foreach role {setup hold {Reg Clk to Q}} {
    set count [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
    result "$role arcs" [expr {$count > 0}] $count
}

# Report each clock pin's insertion delay
# The model holds the earliest and latest arrival at the clock's registers as clock tree path arcs, which belong to the clock pin alone.
foreach clock {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set pin [$cell find_liberty_port $clock]
    if {$pin eq "NULL" || ![get_property $pin is_clock]} {
        result "$clock clock" 0 "not a clock pin"
        continue
    }
    set tree 0
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] in {{min clock tree path} {max clock tree path}} && [[$arcs to] name] eq $clock} {
            incr tree
        }
    }
    result "$clock clock" [expr {$tree == 2}] "$tree clock tree path arcs"
}
finish $view
