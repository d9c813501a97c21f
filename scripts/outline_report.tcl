# Outline and utilization report

# Utilization is counted on the floorplan database as the area of the standard cells and the
# SRAM macros over the core area. Well taps, end caps and fillers are excluded, and the
# floorplan stage has placed none of them yet. The aspect ratio is the core's width over its
# height.
# initialize_floorplan snaps the core's lower left and upper right corners to whole sites
# and rows, so the core can differ from its ideal size by two rows in height and two sites
# in width. The aspect ratio tolerance is that quantum, and the utilization tolerance is
# 0.5 points, which covers the same snapping (about 0.14 points here) and the port buffers
# and tie cells that the floorplan stage adds after sizing the core.

set failures 0

proc result {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Read the floorplan database
if {![info exists ::env(INPUT_DB)] || ![file readable $::env(INPUT_DB)]} {
    puts "FAIL input: cannot read the database named by INPUT_DB"
    exit 1
}
puts "Reading $::env(INPUT_DB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(INPUT_DB)
set block [[$db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Print the die and the core in um
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
puts "Die [format %.3f [expr {[$die dx] / $dbu}]] x [format %.3f [expr {[$die dy] / $dbu}]] um"
puts "Core [format %.3f $core_width] x [format %.3f $core_height] um at ([format %.3f [expr {[$core xMin] / $dbu}]], [format %.3f [expr {[$core yMin] / $dbu}]])"
if {$core_width <= 0 || $core_height <= 0} {
    puts "FAIL input: the database has no core area"
    exit 1
}

# Read the site from the rows
set rows [$block getRows]
if {[llength $rows] == 0} {
    puts "FAIL input: the database has no rows"
    exit 1
}
set site [[lindex $rows 0] getSite]
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]
puts "Rows: [llength $rows] of site [$site getName], [format %.3f $site_width] x [format %.3f $row_height] um"

# Check the aspect ratio against two rows and two sites
set aspect [expr {$core_width / $core_height}]
set aspect_tolerance [expr {(1.5 * 2 * $row_height + 2 * $site_width) / $core_height}]
result "aspect ratio" [expr {abs($aspect - 1.5) <= $aspect_tolerance}] \
    "core width over height [format %.4f $aspect], specification 1.5 +- [format %.4f $aspect_tolerance] (two rows and two sites)"

# Count the cells and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set excluded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        incr excluded
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {$core_width * $core_height}]
puts "Standard cells: $cells, [format %.0f $cell_area] um2"
puts "Macros: $macros, [format %.0f $macro_area] um2"
puts "Taps, end caps and fillers left out: $excluded"
puts "Core area: [format %.0f $core_area] um2"
if {$cells == 0 || $macros == 0} {
    puts "FAIL input: the database holds $cells standard cells and $macros macros"
    exit 1
}

# Check the starting utilization
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result "utilization" [expr {abs($utilization - 46.0) <= 0.5}] \
    "[format %.2f $utilization]%, specification 46 +- 0.5"

# Report the verdict
if {$failures} {
    puts "OUTLINE REPORT FAILED: $failures items missed"
    exit 1
}
puts "OUTLINE REPORT PASSED"
