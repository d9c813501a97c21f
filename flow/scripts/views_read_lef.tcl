# Abstract read-back in OpenROAD

source [file join [file dirname [info script]] views_ports.tcl]
set view "abstract [file tail $::env(VIEW_FILE)]"
require $view {VIEW_FILE PIN_ORDER_FILE PLATFORM_DIR}
lassign [read_pin_order $view $::env(PIN_ORDER_FILE)] signals supplies die

# Read the technology and the abstract
puts "Reading $::env(VIEW_FILE)"
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
if {[catch {read_lef $::env(VIEW_FILE)} message]} {
    give_up $view read $message
}
set master [[ord::get_db] findMaster barwon_bdm]
if {$master eq "NULL"} {
    give_up $view read "no macro barwon_bdm"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Compare the class and size with the die
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
result class [expr {[$master getType] eq "BLOCK"}] [$master getType]
result size [expr {abs($width - [lindex $die 0]) < 0.001 && abs($height - [lindex $die 1]) < 0.001}] \
    "$width um by $height um against the die's [lindex $die 0] um by [lindex $die 1] um"

# Find every signal pin on its layer at its place
set misplaced {}
dict for {port expected} $signals {
    lassign $expected direction layer x y
    set mterm [$master findMTerm $port]
    if {$mterm eq "NULL"} {
        lappend misplaced "$port missing"
        continue
    }
    if {[string tolower [$mterm getIoType]] ne $direction} {
        lappend misplaced "$port is [$mterm getIoType]"
        continue
    }
    set found 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set box_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set box_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[[$box getTechLayer] getName] eq $layer && abs($box_x - $x) < 0.005 && abs($box_y - $y) < 0.005} {
                set found 1
            }
        }
    }
    if {!$found} {
        lappend misplaced "$port not on $layer at ($x, $y)"
    }
}
result "signal pins" [expr {![llength $misplaced]}] \
    "[expr {[dict size $signals] - [llength $misplaced]}] of [dict size $signals] in place [lrange $misplaced 0 4]"

# Find the supply pins and no other pin
set supply_count 0
set extra {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[dict exists $supplies $name]} {
        set shapes 0
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
        if {[$mterm getSigType] in {POWER GROUND} && $shapes} {
            incr supply_count
        }
    } elseif {![dict exists $signals $name]} {
        lappend extra $name
    }
}
result "supply pins" [expr {$supply_count == [dict size $supplies]}] "$supply_count of [dict size $supplies] with shapes"
result "no other pins" [expr {![llength $extra]}] "[llength $extra] others [lrange $extra 0 4]"

# Find an obstruction over the whole outline on each routing layer
foreach layer {met1 met2 met3 met4 met5} {
    set covered 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 \
                && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            set covered 1
        }
    }
    result "$layer obstruction" $covered [expr {$covered ? "covers the outline" : "does not cover the outline"}]
}
finish $view
