# Pin order by edge

# Check the inputs
foreach name {INPUT_DB PIN_ORDER_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL input: $name is not set"
        exit 1
    }
}
if {![file readable $::env(INPUT_DB)]} {
    puts "FAIL input: cannot read $::env(INPUT_DB)"
    exit 1
}

# Load the routed database
puts "Reading $::env(INPUT_DB)"
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# Place each signal port on the die edge that its pin touches
# A port with several shapes is placed by its first one, and the others are counted in the log.
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        puts "FAIL $port: no pin"
        incr failures
        continue
    }

    # Summarize supply ports by layer
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach box $boxes {
            dict incr layers [[$box getTechLayer] getName]
        }
        lappend supplies [list $port $direction [join [dict keys $layers] ,] [llength $boxes]]
        continue
    }

    if {[llength $boxes] > 1} {
        puts "Note $port: [llength $boxes] pin shapes, placed by the first"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } else {
        puts "FAIL $port: pin at ([format %.3f $x], [format %.3f $y]) is on no die edge"
        incr failures
        continue
    }
    lappend rows [list $edge $along $port $direction [[$box getTechLayer] getName] $x $y]
}

# Stop before writing anything for a bad database
if {$failures} {
    file delete -force $::env(PIN_ORDER_FILE)
    puts "PIN ORDER FAIL: $failures ports without a usable pin in $::env(INPUT_DB)"
    exit 1
}

# Write the edges in turn, each from its west or south end
set out [open $::env(PIN_ORDER_FILE) w]
puts $out "# Barwon-BDM pin order, written by scripts/pin_order.tcl from [file tail $::env(INPUT_DB)]"
puts $out "# Die [format %.3f [expr {[$die dx] / double($dbu)}]] um by [format %.3f [expr {[$die dy] / double($dbu)}]] um, origin at its south-west corner"
puts $out "# North and south pins run from west to east, east and west pins from south to north."
puts $out "# Positions are pin centres in um. A supply row gives its shape count in place of the order, and its shapes are in the abstract LEF."
puts $out [format "%-6s %5s %-20s %-9s %-9s %10s %10s" edge order port direction layer x_um y_um]
set counts {}
foreach edge {north east south west} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along port direction layer x y
        incr order
        puts $out [format "%-6s %5d %-20s %-9s %-9s %10.3f %10.3f" $edge $order $port $direction $layer $x $y]
    }
    dict set counts $edge $order
}
foreach supply $supplies {
    lassign $supply port direction layers shapes
    puts $out [format "%-6s %5d %-20s %-9s %-9s %10s %10s" supply $shapes $port $direction $layers - -]
}
close $out

# Report the counts
dict for {edge count} $counts {
    puts "PASS $edge: $count ports"
}
puts "PASS supply: [llength $supplies] ports"
puts "PIN ORDER PASS: [llength $rows] signal ports written to $::env(PIN_ORDER_FILE)"
