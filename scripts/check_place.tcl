# Placement check for CI

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set failures 0

proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "  ok    $what"
    } else {
        puts "  FAIL  $what"
        incr failures
    }
}

# Read the placed database with the slow views
source $platform_dir/liberty_suppressions.tcl
foreach library [concat \
    [glob $library_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*] \
    [glob $library_dir/fakeram7_256x32.lib $library_dir/fakeram7_128x64.lib $library_dir/fakeregfile_128x64.lib]] {
    if {![string match *DFFHQN*FAKE* $library]} {
        read_liberty $library
    }
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
puts "Check of [file tail $::env(DESIGN_ODB)] in mode $::env(CHECK_MODE)"

# Read the mode's constraints from the project's root, as sign-off does
cd $project_dir
foreach sdc $::env(CHECK_SDC) {
    puts "read_sdc $sdc"
    read_sdc $sdc
}

# Every endpoint constrained, every input delayed, every register clocked
puts "Constraints"
set checks {-no_input_delay -no_output_delay -no_clock -generated_clocks}

# Leave out unconstrained endpoints in shift mode: OpenSTA passes no clock edge through an ICG
# whose SE is held at 1, so the gated registers' shift paths look untimed here. Sign-off times them.
if {$::env(CHECK_MODE) ne "shift"} {
    lappend checks -unconstrained_endpoints
}

# Leave out the multiple-clock check in the flow's constraints, where clk_scan and a functional
# clock reach every register through its clock mux
if {$::env(CHECK_MODE) ne "flow"} {
    lappend checks -multiple_clock
}
sta::redirect_string_begin
check_setup -verbose {*}$checks
set report [sta::redirect_string_end]
set findings [regexp -all -line {^Warning} $report]
if {$findings} {
    puts [string range $report 0 3000]
}
verdict [expr {$findings == 0}] "check_setup finds nothing ($findings warnings)"

# Macros legal: inside the die, on the grid, fixed, overlapping nothing
puts "Macros"
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
        [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set status [$inst getPlacementStatus]
    set overlaps {}
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] &&
            [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            lappend overlaps [$other getName]
        }
    }
    verdict [expr {$inside && $on_grid && $status in {FIRM FIXED LOCKED} && [llength $overlaps] == 0}] \
        "[$inst getName] inside the die, on the grid, $status, overlapping [expr {[llength $overlaps] ? $overlaps : {nothing}}]"
}
set placement_failed [catch {check_placement -verbose} violations]
if {$violations eq ""} {
    set violations 0
}
verdict [expr {!$placement_failed && $violations == 0}] "check_placement: $violations violations"

# Supplies: every supply pin on its net, and each net in one piece
puts "Supplies"
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {[llength $loose] == 0}] "every supply pin on a supply net ([llength $loose] loose) [lrange $loose 0 4]"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict $ok "check_power_grid on $net [expr {$ok ? {} : $message}]"
}

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS: constraints, macros and supplies"
