# Read-back results and expected ports

set failures 0

# Print one result and count the failures
proc result {item passed detail} {
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# Print the summary and leave with its status
proc finish {view} {
    if {$::failures} {
        puts "READ-BACK FAIL $view: $::failures failures"
        exit 1
    }
    puts "READ-BACK PASS $view"
    exit 0
}

# Stop at once on a view or input that cannot be read
proc give_up {view item detail} {
    result $item 0 $detail
    finish $view
}

# Check the inputs before reading anything
proc require {view names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            give_up $view input "$name is not set"
        }
        if {[regexp {_FILE$|_LIB$|_LEF$} $name] && ![file readable $::env($name)]} {
            give_up $view input "cannot read $::env($name)"
        }
    }
}

# Read the pin order into signal ports, supply ports and the die size
# Signal ports map to {direction layer x y}, supply ports to their direction, and the die is {width height} in um.
proc read_pin_order {view path} {
    set signals {}
    set supplies {}
    set die {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^# Die ([0-9.]+) um by ([0-9.]+) um} $line -> width height]} {
            set die [list $width $height]
            continue
        }
        if {[string match "#*" $line] || [string match "edge *" $line]} continue
        if {[llength $line] != 7} {
            close $file
            give_up $view "pin order" "unparsed line '$line' in $path"
        }
        lassign $line edge order port direction layer x y
        if {$edge eq "supply"} {
            dict set supplies $port $direction
        } else {
            dict set signals $port [list $direction $layer $x $y]
        }
    }
    close $file
    if {![dict size $signals] || ![dict size $supplies] || ![llength $die]} {
        give_up $view "pin order" "$path lacks its signal ports, supply ports or die size"
    }
    return [list $signals $supplies $die]
}
