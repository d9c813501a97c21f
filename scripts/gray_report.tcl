# Gray pointer bus report

# Each bus is found from its first synchronizer stage, the stage1 flops of sync_2ff. Lane k's
# write pointer enters g_lane[k].u_write_pointer_sync in lane_align on core_clk, and its read
# pointer enters u_lane_rx_k/u_read_pointer_sync on the lane's own clock. A bit's launching
# register is the one Gray pointer flop in the fan-in of its stage1 D pin.
# A bit's data path is the late arrival at D less the late rising arrival at the launching
# clock pin, and must equal the timer's set_max_delay -ignore_clock_latency figure. A bit's
# arrival is the late arrival at D, launch clock insertion included, and a bus's spread is
# its latest bit's arrival less its earliest bit's.
# Without SPEF_FILE the wires are estimated from placement with the platform's one set of
# layer RC, so the slow and fast corners then differ in their cells only.
# IDEAL_CLOCKS=1 keeps the clocks ideal for a database without a clock tree. Propagated
# through an unbuffered clock net, the launch slew alone makes a clock-to-output delay of
# several nanoseconds, so such figures say nothing about the buses.

# Check the inputs and define the result procedure
source [file join [file dirname [info script]] corner_inputs.tcl]

# Load one corner with propagated clocks, unless ideal ones are asked for
puts "Reading $::env(INPUT_DB) at $corner"
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
set clocking "propagated clocks"
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"} {
    set clocking "ideal clocks"
    puts "Clocks ideal, as IDEAL_CLOCKS asks: the figures hold before the clock tree only"
} else {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# Set the wire parasitics
load_parasitics $spef

# Find the first synchronizer stage of every bus
set first_stages {}
foreach inst [all_registers -cells] {
    set name [get_full_name $inst]
    if {[regexp {g_lane\[(\d+)\]\.u_write_pointer_sync/stage1\[(\d+)\]} $name -> lane bit]} {
        dict set first_stages "lane $lane write pointer" $bit $inst
    } elseif {[regexp {u_lane_rx_(\d+)/u_read_pointer_sync/stage1\[(\d+)\]} $name -> lane bit]} {
        dict set first_stages "lane $lane read pointer" $bit $inst
    }
}

# Measure each bus bit by bit
foreach lane {0 1 2 3} {
    foreach {direction launch_pattern launch_clock capture_clock} [list \
            write "u_lane_rx_$lane/write_pointer_gray" lane_clk$lane core_clk \
            read "u_lane_align/read_pointer_gray" core_clk lane_clk$lane] {
        set bus "lane $lane $direction pointer"
        set bits [expr {[dict exists $first_stages $bus] ? [dict get $first_stages $bus] : {}}]
        if {[dict size $bits] != 4} {
            result "$bus bits" 0 "[dict size $bits] first-stage flops found, expected 4"
            continue
        }
        puts "Bus $bus, $launch_clock to $capture_clock, at $corner"
        set measured 0
        set longest ""
        set earliest ""
        set latest ""
        foreach bit [lsort -integer [dict keys $bits]] {
            set capture [dict get $bits $bit]
            set capture_name [get_full_name $capture]
            set data_pin [get_pins -of_objects $capture -filter "name == D"]

            # Find the launching Gray flop in the fan-in
            set launches {}
            foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
                if {[string first $launch_pattern [get_full_name $start]] == 0} {
                    lappend launches $start
                }
            }
            if {[llength $launches] != 1} {
                result "$bus bit $bit" 0 "[llength $launches] launching flops named $launch_pattern reach $capture_name/D, expected 1"
                continue
            }
            set launch_pin [lindex $launches 0]
            set launch_name [get_full_name $launch_pin]
            set clocks [get_name [get_property $launch_pin clocks]]
            set capture_clocks [get_name [get_property [get_pins -of_objects $capture -filter "name == CLK"] clocks]]
            if {$clocks ne $launch_clock || $capture_clocks ne $capture_clock} {
                result "$bus bit $bit" 0 "launched on $clocks and captured on $capture_clocks, expected $launch_clock and $capture_clock"
                continue
            }

            # Read the launch clock arrival and the worst path to D
            # An ideal clock arrives at 0. The pin's own arrival is not used then, because it also holds the unbuffered clock net's arrival as a signal.
            set clock_arrival 0.0
            if {$clocking eq "propagated clocks"} {
                set clock_arrival [get_property $launch_pin arrival_max_rise]
            }
            set path_ends [find_timing_paths -path_delay max -from $launch_pin -to $data_pin]
            if {[llength $path_ends] == 0 || ![string is double -strict $clock_arrival]} {
                result "$bus bit $bit" 0 "no timed path from $launch_name to $capture_name/D"
                continue
            }
            set path_end [lindex $path_ends 0]
            set points [get_property $path_end points]
            set arrival [get_property [lindex $points end] arrival]
            set data_path [expr {$arrival - $clock_arrival}]
            set timed [sta::time_sta_ui [$path_end data_arrival_time]]
            puts "  bit $bit: $launch_name at [format %.3f $clock_arrival] ns to $capture_name/D, data path [format %.3f $data_path] ns (max_delay path [format %.3f $timed] ns), arrival [format %.3f $arrival] ns"

            # Hold the data path to the timer's own max_delay figure
            if {![$path_end is_path_delay] || abs($data_path - $timed) > 0.002} {
                result "$bus bit $bit" 0 "data path [format %.3f $data_path] ns differs from the max_delay path's [format %.3f $timed] ns, so the crossing lacks set_max_delay -ignore_clock_latency or the clock arrival is wrong"
                continue
            }

            # Keep the bus's extremes
            if {$longest eq "" || $data_path > $longest} {
                set longest $data_path
                set longest_bit $bit
            }
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
                set earliest_name $capture_name
            }
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
                set latest_name $capture_name
            }
            incr measured
        }
        if {$measured != 4} {
            continue
        }

        # Hold the bus to the limits
        result "$bus longest bit" [expr {$longest <= 6.0}] \
            "[format %.3f $longest] ns on bit $longest_bit, limit 6.0 ns"
        result "$bus spread" [expr {$latest - $earliest <= 1.0}] \
            "[format %.3f [expr {$latest - $earliest}]] ns, limit 1.0 ns, from $earliest_name at [format %.3f $earliest] ns to $latest_name at [format %.3f $latest] ns"
    }
}

# Report the verdict
if {$failures} {
    puts "GRAY REPORT FAILED at $corner with $clocking: $failures items missed"
    exit 1
}
puts "GRAY REPORT PASSED at $corner with $clocking"
