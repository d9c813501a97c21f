# SRAM read staging rule

# Hold each SRAM's read staging flops to the plan's 100 um from their dout1 pins, with at most one buffer between
# The read is launched on the macro's falling edge and staged on the next rising edge, so the wire and buffers on this side of the flop take half a cycle. Antenna diodes on the way are not counted.
set staging_limit 100.0
set staging_macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr staging_macros
    set worst_distance 0.0
    set worst_bit ""
    set most_buffers 0
    set broken {}
    set reached 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^dout1\[(\d+)\]$} $pin -> bit]} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]

        # Follow the pin's net through buffers to the flop
        set net [$iterm getNet]
        set buffers 0
        set flop ""
        set problem ""
        while {$problem eq "" && $flop eq ""} {
            if {$net eq "NULL"} {
                set problem "$pin is open"
                break
            }
            set loads {}
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {[string match sky130_fd_sc_hd__diode_* [[[$load getInst] getMaster] getName]]} continue
                lappend loads $load
            }
            if {[llength $loads] != 1} {
                set problem "$pin reaches [llength $loads] loads after $buffers buffers"
                break
            }
            set load [lindex $loads 0]
            set load_inst [$load getInst]
            set master [[$load_inst getMaster] getName]
            if {[[$load_inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                set flop $load
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
                incr buffers
                set net [[$load_inst findITerm X] getNet]
            } else {
                set problem "$pin reaches [$load_inst getName] ($master)"
            }
        }
        if {$problem ne ""} {
            lappend broken $problem
            continue
        }
        incr reached

        # Measure from the pin to the flop's data pin
        set flop_box [$flop getBBox]
        set flop_x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2.0}]
        set flop_y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2.0}]
        set distance [microns [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]]
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst_bit "$pin to [[$flop getInst] getName]"
        }
        if {$buffers > $most_buffers} {
            set most_buffers $buffers
        }
    }
    set passed [expr {$reached == 32 && [llength $broken] == 0 && $worst_distance <= $staging_limit && $most_buffers <= 1}]
    set detail "$reached of 32 dout1 pins reach a flop, farthest [format %.1f $worst_distance] um ($worst_bit), at most $most_buffers buffers, limits $staging_limit um and 1 buffer"
    if {[llength $broken]} {
        append detail ", [llength $broken] pins broken: [lrange $broken 0 2]"
    }
    result "staging [$inst getName]" $passed $detail
}
result "staging macros" [expr {$staging_macros == 8}] "$staging_macros SRAMs, planned 8"
