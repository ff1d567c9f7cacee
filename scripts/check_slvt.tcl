# SLVT share

set limit 35.0
set odb $::env(CHECK_ODB)
puts "Threshold voltages of the standard cells in $odb"

# Read the database
if {![file exists $odb] || [catch {read_db $odb} message]} {
    puts "FAIL slvt: cannot read $odb"
    exit 1
}
set block [ord::get_db_block]

# Count standard cells by the suffix of their master, leaving out taps, fill and decap
set counts [dict create L 0 R 0 SL 0]
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        lappend other [$master getName]
        continue
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
foreach flavour {L R SL} {
    puts [format "  %-3s %7d" ${flavour}VT [dict get $counts $flavour]]
}
puts [format "  all %7d" $total]

# Fail on cells of no known flavour or on an empty design
if {[llength $other]} {
    puts "FAIL slvt: masters of no known threshold voltage ([lsort -unique $other])"
    exit 1
}
if {$total == 0} {
    puts "FAIL slvt: no standard cells in $odb"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set figure [format "%d of %d standard cells are SLVT, %.1f%%, limit %.0f%%" [dict get $counts SL] $total $share $limit]
if {$share > $limit} {
    puts "FAIL slvt: $figure"
    exit 1
}
puts "PASS slvt: $figure"
