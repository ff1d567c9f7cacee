# Pin and macro site check

set odb_path $::env(DESIGN_ODB)
set figure_path $::env(SITE_FIGURE)
set write [expr {[info exists ::env(SITE_WRITE)] && $::env(SITE_WRITE)}]

if {![file exists $odb_path]} {
    puts "FAIL site: no database at $odb_path"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    global units
    return [format %.3f [expr {double($value) / $units}]]
}

# Move one pin or one macro in this session, for the selftest
if {[info exists ::env(SITE_FAULT)] && $::env(SITE_FAULT) ne ""} {
    switch $::env(SITE_FAULT) {
        pin {
            set bterm [$block findBTerm stat_ready]
            set pin [lindex [$bterm getBPins] 0]
            set box [lindex [$pin getBoxes] 0]
            set layer [$box getTechLayer]
            set step [$layer getPitch]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer [expr {[lindex $rect 0] + $step}] [lindex $rect 1] \
                [expr {[lindex $rect 2] + $step}] [lindex $rect 3]
            puts "Perturbed: stat_ready moved by one [$layer getName] pitch"
        }
        macro {
            set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [lmap inst [$block getInsts] {if {![[$inst getMaster] isBlock]} continue; set inst}]] 0]
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $units}] $y
            puts "Perturbed: [$inst getName] moved 1 um east"
        }
        default {
            puts "FAIL site: unknown fault $::env(SITE_FAULT)"
            exit 1
        }
    }
}

# List the outline, every pin shape and every macro
set lines {}
set die [$block getDieArea]
lappend lines "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend lines [format "pin %s %s %s %s %s %s" [$bterm getName] [[$box getTechLayer] getName] \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
}
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend lines [format "macro %s %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [$inst getOrient]]
    incr macros
}
set pins [llength [lsearch -all $lines "pin *"]]
puts "Read [llength [$block getBTerms]] ports with $pins pin shapes and $macros macros from $odb_path"

# Write the figure
if {$write} {
    set channel [open $figure_path w]
    puts $channel "# Pin and macro sites, written by scripts/check_site.tcl (make site-figure) from"
    puts $channel "# $::env(SITE_SOURCE)"
    puts $channel [join $lines \n]
    close $channel
    puts "Wrote $figure_path"
    exit 0
}

# Compare with the figure
if {![file exists $figure_path]} {
    puts "FAIL site: no figure at $figure_path"
    exit 1
}
set channel [open $figure_path]
set expected [lmap line [split [string trim [read $channel]] \n] {
    if {[string index $line 0] eq "#"} continue
    set line
}]
close $channel
set failures 0
set missing [lmap line $expected {if {$line in $lines} continue; set line}]
set extra [lmap line $lines {if {$line in $expected} continue; set line}]
foreach line $missing {
    puts "  FAIL  in the figure, not in the database: $line"
    incr failures
}
foreach line $extra {
    puts "  FAIL  in the database, not in the figure: $line"
    incr failures
}
if {$macros != 9} {
    puts "  FAIL  $macros macros, not 9"
    incr failures
}
if {$failures} {
    puts "FAIL site: $failures lines differ from $figure_path"
    exit 1
}
puts "PASS site: outline, $pins pin shapes and $macros macros equal $figure_path"
