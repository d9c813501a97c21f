# Clock nets of a clock

# Collect the nets that a clock net reaches through buffers, inverters, delay cells and clock gates
proc clock_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend found $current
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s50|sdlclkp)_} [$master getName]]} continue
            if {[string match *sdlclkp* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Find the scan flops clocked from a clock port, as timer instances
proc clock_registers {port} {
    set nets [dict create]
    foreach net [clock_nets [[[ord::get_db_block] findBTerm $port] getNet]] {
        dict set nets [$net getName] 1
    }
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $nets [$net getName]] && [string match sky130_fd_sc_hd__sdfxtp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers [$pin instance]
        }
    }
    return $registers
}
