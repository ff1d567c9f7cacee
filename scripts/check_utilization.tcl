# Core utilization

set limit 60.0
set odb $::env(CHECK_ODB)
puts "Utilization of $odb"

# Read the database
if {![file exists $odb] || [catch {read_db $odb} message]} {
    puts "FAIL utilization: cannot read $odb"
    exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the placed area by kind, leaving out fill and decap
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    switch -glob -- [$master getType] {
        BLOCK* { set kind macros }
        CORE_WELLTAP { set kind taps }
        CORE_SPACER { continue }
        CORE* { set kind cells }
        default {
            lappend unknown [$master getName]
            continue
        }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# Print each part
foreach kind {cells taps macros} {
    puts [format "  %-7s %6d  %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "  %-7s %6s  %10.1f um2  (%.2f x %.2f um)" core "" $core_area [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

# Fail on a part that could not be read
set missing {}
foreach kind {cells taps macros} {
    if {[dict get $areas $kind] <= 0} {
        lappend missing $kind
    }
}
if {$core_area <= 0} {
    lappend missing core
}
if {[llength $unknown]} {
    lappend missing "masters of unknown class ([lsort -unique $unknown])"
}
if {[llength $missing]} {
    puts "FAIL utilization: cannot read [join $missing {, }]"
    exit 1
}

set share [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
set figure [format "%.1f%% of the core (cells, taps and macros), limit %.0f%%" $share $limit]
if {$share > $limit} {
    puts "FAIL utilization: $figure"
    exit 1
}
puts "PASS utilization: $figure"
