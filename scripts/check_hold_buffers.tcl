# Hold-buffer area

set limit 8.0
set odb $::env(CHECK_ODB)
puts "Hold buffers in $odb"

# Read the database
if {![file exists $odb] || [catch {read_db $odb} message]} {
    puts "FAIL hold-buffers: cannot read $odb"
    exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the standard-cell area, and that of the buffers that repair_timing inserted for hold. The
# resizer names each of those hold<N>, so they are counted by name.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}
dict for {name count} $hold_masters {
    puts [format "  %-24s %6d" $name $count]
}
puts [format "  hold buffers %d, %.1f um2 of %.1f um2 of standard cells" $hold_count $hold_area $cell_area]

if {$cell_area <= 0} {
    puts "FAIL hold-buffers: no standard cells in $odb"
    exit 1
}

# Compare with the insertions that the flow's logs report
set logged 0
set read_logs {}
if {[info exists ::env(CHECK_LOGS)]} {
    foreach log [lsort [glob -nocomplain $::env(CHECK_LOGS)/4_1_cts.log $::env(CHECK_LOGS)/5_1_grt.log]] {
        set channel [open $log]
        foreach {- count} [regexp -all -inline -line {Inserted ([0-9]+) hold buffers} [read $channel]] {
            incr logged $count
        }
        close $channel
        lappend read_logs [file tail $log]
    }
}
if {[llength $read_logs]} {
    puts "  the flow logs ([join $read_logs {, }]) report $logged hold buffers inserted"
} else {
    puts "  no CTS or global-route log read, so the count is not compared with one"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold buffers, %.1f um2, %.2f%% of the standard-cell area, limit %.0f%%" $hold_count $hold_area $share $limit]
if {$share > $limit} {
    puts "FAIL hold-buffers: $figure"
    exit 1
}
puts "PASS hold-buffers: $figure"
