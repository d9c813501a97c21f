# Global placement

source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the flop that an SRAM output pin feeds, through at most one buffer
proc staging_flop {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isSequential]} {
            return [$load getInst]
        }
        if {[string match sky130_fd_sc_hd__*buf_* [$master getName]]} {
            foreach output [[$load getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach next [[$output getNet] getITerms] {
                    if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
                        return [$next getInst]
                    }
                }
            }
        }
    }
    return NULL
}

# Put each SRAM's read staging flops beside its port 1 data pins
# The read is launched on the falling edge and staged on the next rising edge, so only half a cycle covers the macro's clock-to-output and the wire. Each flop stands in the first or second row off the macro edge, under its pin, and stays fixed through global placement so that the placer builds the rest around it. The legalizer then moves it only locally.
set row_height [expr {round(2.72 * $dbu)}]
set halo [expr {round($::env(PDN_MACRO_HALO_Y) * $dbu)}]
set site_width [expr {round(0.46 * $dbu)}]
set staging_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set placed 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^dout1\[(\d+)\]$} $pin -> bit]} continue
        set flop [staging_flop $iterm]
        if {$flop eq "NULL"} {
            utl::error FLW 301 "[$inst getName]/$pin feeds no flop"
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set width [[$flop getMaster] getWidth]
        set x [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
        set offset [expr {$halo + ($bit % 2) * $row_height}]
        if {$pin_y > ([$macro yMin] + [$macro yMax]) / 2} {
            set y [expr {[$macro yMax] + $offset}]
        } else {
            set y [expr {[$macro yMin] - $offset - $row_height}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend staging_flops $flop
        incr placed
    }
    utl::info FLW 302 "[$inst getName]: $placed staging flops beside its port 1 data pins"
}
if {[llength $staging_flops] != 256} {
    utl::error FLW 303 "Found [llength $staging_flops] staging flops, 256 expected"
}

# Place by wire length at the planned density
# The timing-driven mode repaired timing inside placement for over 40 minutes at this size without ending, so repair follows placement instead.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max

# Release the staging flops to the legalizer
foreach flop $staging_flops {
    $flop setPlacementStatus PLACED
}

write_db $::env(OUTPUT_DB)
