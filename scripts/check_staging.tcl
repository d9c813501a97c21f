# SRAM read staging check

# Read the database alone, since the rule needs no timing
puts "Reading $::env(STAGING_DB)"
if {![file readable $::env(STAGING_DB)]} {
    puts "FAIL input: cannot read $::env(STAGING_DB)"
    exit 1
}
read_db $::env(STAGING_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {rule passed detail} {
    global failures
    if {$passed} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Apply the rule of the floorplan check
source [file join [file dirname [info script]] staging_rule.tcl]

# Report the verdict
if {$failures} {
    puts "STAGING CHECK FAILED: $failures rules missed"
    exit 1
}
puts "STAGING CHECK PASSED"
