# Clock skew and insertion report

# The sinks of a clock are the clock pins of its registers and SRAMs, as all_registers finds
# them, less the clock gates, whose latches all_registers counts although they are part of
# the tree and drive the registers behind them. Each sink's arrival is the timer's late rising arrival at the pin with propagated
# clocks, read per pin. Skew is the latest arrival less the earliest, and insertion is the
# latest arrival less the arrival at the clock port. The constraints' 5% late derate stays
# applied, so every figure reads up to 5% above the tree without derates. Only rising
# arrivals are read, because every register and SRAM in the design takes the rising edge.
# report_clock_skew and report_clock_latency are logged beside these figures as a
# cross-check only. Both set early arrivals with the 5% early derate against late ones, and
# report_clock_skew also adds the setup uncertainty and counts clock gates as capture
# registers, so both read high.
# Without SPEF_FILE the wires are estimated from placement with the platform's one set of
# layer RC, so the slow and fast corners then differ in their cells only.

# Check the inputs and define the result procedure
source [file join [file dirname [info script]] corner_inputs.tcl]

# Load one corner with propagated clocks and its parasitics
load_corner

# Skew and insertion limits in ns, none of its own for axi_clk
set limits {
    core_clk  {0.6 3.5}
    axi_clk   {"" ""}
    lane_clk0 {0.5 3.0}
    lane_clk1 {0.5 3.0}
    lane_clk2 {0.5 3.0}
    lane_clk3 {0.5 3.0}
}

# Measure each clock's sinks
dict for {clock_name limit} $limits {
    lassign $limit skew_limit insertion_limit
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        result "$clock_name sinks" 0 "no such clock in $::env(SDC_FILE)"
        continue
    }

    # Take the port's own arrival as the start of the tree
    set source [lindex [get_property $clock sources] 0]
    set source_arrival [get_property $source arrival_max_rise]
    if {![string is double -strict $source_arrival]} {
        result "$clock_name sinks" 0 "no arrival at the clock port [get_full_name $source]"
        continue
    }

    # Read the late rising arrival at every sink
    set count 0
    set sum 0.0
    set unreached {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[string match *dlclkp* [get_property [$pin instance] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unreached [get_full_name $pin]
            continue
        }
        set arrival [expr {$arrival - $source_arrival}]
        if {$count == 0 || $arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
        if {$count == 0 || $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0 || [llength $unreached]} {
        result "$clock_name sinks" 0 "$count sinks with an arrival, [llength $unreached] without [lrange $unreached 0 2]"
        continue
    }
    set mean($clock_name) [expr {$sum / $count}]
    puts "INFO $clock_name: $count sinks, earliest $earliest_pin at [format %.3f $earliest] ns, latest $latest_pin at [format %.3f $latest] ns, mean [format %.3f $mean($clock_name)] ns"

    # Hold skew and insertion to the limits
    if {$skew_limit ne ""} {
        set skew [expr {$latest - $earliest}]
        result "$clock_name skew" [expr {$skew <= $skew_limit}] \
            "[format %.3f $skew] ns, limit $skew_limit ns, over $count sinks from $earliest_pin to $latest_pin"
        result "$clock_name insertion" [expr {$latest <= $insertion_limit}] \
            "[format %.3f $latest] ns, limit $insertion_limit ns, at $latest_pin"
    }
}

# Balance axi_clk to core_clk's mean insertion
if {[info exists mean(axi_clk)] && [info exists mean(core_clk)]} {
    set apart [expr {abs($mean(axi_clk) - $mean(core_clk))}]
    result "axi_clk mean insertion" [expr {$apart <= 0.3}] \
        "[format %.3f $mean(axi_clk)] ns against core_clk's [format %.3f $mean(core_clk)] ns, [format %.3f $apart] ns apart, limit 0.3 ns"
} else {
    result "axi_clk mean insertion" 0 "no mean insertion for axi_clk or core_clk"
}

# Log the timer's own skew and latency for comparison
# report_clock_skew is called for every clock, because its -clocks option fails in this OpenROAD release.
puts "Cross-check, report_clock_skew -setup at $corner"
report_clock_skew -setup -digits 3
puts "Cross-check, report_clock_latency at $corner"
report_clock_latency -digits 3

# Report the verdict
if {$failures} {
    puts "CLOCK REPORT FAILED at $corner: $failures items missed"
    exit 1
}
puts "CLOCK REPORT PASSED at $corner"
