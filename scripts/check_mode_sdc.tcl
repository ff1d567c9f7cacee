# Standalone mode SDC check

set views_dir $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set check_dir $::env(VIEWS_CHECK_DIR)
set start [clock milliseconds]
file mkdir $check_dir

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc read_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Compare the slacks of every session with sign-off's, once the sessions have ended
if {$::env(VIEWS_CHECK_STEP) eq "compare"} {
    set tolerance $::env(VIEWS_SDC_TOLERANCE_PS)
    set report $::env(VIEWS_SIGNOFF_DIR)/report.json
    set figures [read_file $report]
    puts "Worst slacks with the standalone SDCs against sign-off's $report"
    puts "Tolerance: $tolerance ps on each difference"
    puts ""
    puts [format "  %-6s %-6s %-5s %10s %10s %9s  %s" Mode Corner Check "SDC ns" "Sign-off" "Diff ps" Verdict]
    set failures {}
    foreach session $::env(VIEWS_CHECK_SESSIONS) {
        lassign [split $session /] mode corner
        set corner_name [string toupper $corner]
        set result $check_dir/sdc_${mode}_$corner.result
        set slacks {}
        if {[file isfile $result]} {
            set slacks [read_file $result]
        }
        foreach {check index} {setup 2 hold 3} {
            set key ${check}_slack_${mode}_${corner_name}_ns
            set ours [lindex $slacks $index]
            set theirs ""
            regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $figures -> theirs
            if {![string is double -strict $ours]} {
                puts [format "  %-6s %-6s %-5s %10s %10s %9s  %s" $mode $corner_name $check - \
                    [expr {$theirs eq "" ? "-" : $theirs}] - FAIL]
                lappend failures "$mode $corner_name $check: no result, see $check_dir/sdc_${mode}_$corner.log"
                continue
            }
            if {![string is double -strict $theirs]} {
                puts [format "  %-6s %-6s %-5s %10.6f %10s %9s  %s" $mode $corner_name $check $ours - - FAIL]
                lappend failures "$mode $corner_name $check: $report has no figure $key"
                continue
            }
            set difference [expr {($ours - $theirs) * 1000}]
            set ok [expr {abs($difference) <= $tolerance}]
            puts [format "  %-6s %-6s %-5s %10.6f %10.6f %9.2f  %s" $mode $corner_name $check $ours $theirs \
                $difference [expr {$ok ? "ok" : "FAIL"}]]
            if {!$ok} {
                lappend failures [format "%s %s %s slack differs from sign-off's by %.2f ps, over %s ps" \
                    $mode $corner_name $check $difference $tolerance]
            }
        }
    }
    puts ""
    foreach failure $failures {
        puts "FAIL $failure"
    }
    if {[llength $failures]} {
        puts "FAIL mode SDC: [llength $failures] of [expr {2 * [llength $::env(VIEWS_CHECK_SESSIONS)]}] comparisons failed"
        exit 1
    }
    puts "PASS mode SDC: every worst slack within $tolerance ps of sign-off's"
    exit 0
}

# One session for a mode at a corner
set mode $::env(VIEWS_CHECK_MODE)
set corner $::env(VIEWS_CHECK_CORNER)
set signoff_corner [string toupper $corner]
set sdc $views_dir/sdc/${design}_$mode.sdc
set result $check_dir/sdc_${mode}_$corner.result
file delete $result

set text [read_file $sdc]

# Shorten the clk_dsp period in a copy of the SDC, for the selftest
if {[info exists ::env(PERTURB)]} {
    if {$::env(PERTURB) ne "short_clk_dsp"} {
        error "unknown perturbation $::env(PERTURB)"
    }
    if {![regexp {create_clock -name clk_dsp -period ([0-9.]+)} $text -> period]} {
        fail "$sdc creates no clk_dsp with a period this selftest can change"
    }
    set shorter [expr {$period - 20}]
    set text [string map [list "-name clk_dsp -period $period" "-name clk_dsp -period $shorter"] $text]
    set sdc $check_dir/${design}_${mode}_short_clk_dsp.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "Perturbed: clk_dsp period $period ps shortened to $shorter ps in a copy of the SDC at $sdc"
}

# Refuse any trace of the sign-off procedures
foreach word {source /opt/signoff at_mean_arrival mean_clock_arrival} {
    if {[string first $word $text] >= 0} {
        fail "$sdc holds '$word' and does not stand alone"
    }
}

# Load this corner alone. Take sign-off's copy of a library wherever it keeps one: its SEQ copies
# drop the condition of one CLK to GCLK arc in each clock gate. With the platform's file, OpenSTA
# keeps only a conditional fall arc through each gate under scan_en=1, and leaves the registers
# behind the gates untimed in shift mode.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBERTY) {
    set copy $::env(VIEWS_SIGNOFF_DIR)/liberty[file normalize $library]
    if {[file isfile $copy]} {
        puts "Reading $copy, sign-off's copy of $library"
        read_liberty $copy
    } else {
        puts "Reading $library"
        read_liberty $library
    }
}
puts "Reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)

# Read sign-off's extraction for this corner, as sign-off does
set spef $::env(VIEWS_SIGNOFF_DIR)/parasitics/$signoff_corner.spef
if {![file isfile $spef]} {
    fail "no sign-off parasitics at $spef"
}
puts "Reading $spef"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the SDC with source disabled and every error fatal
puts "Reading $sdc"
set ::sta_continue_on_error 0
rename ::source ::check_source
proc ::source {args} {
    error "the SDC sources [lindex $args end]"
}
set failed [catch {read_sdc $sdc} message]
rename ::source {}
rename ::check_source ::source
if {$failed} {
    fail "$sdc does not read alone: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        fail "$sdc leaves [get_name $clock] ideal"
    }
}

# Time with sign-off's analysis settings
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "%s %s: worst setup slack %.6f ns, worst hold slack %.6f ns" $mode $signoff_corner $setup $hold]
report_checks -path_delay max -format full_clock_expanded -digits 4 > $check_dir/sdc_${mode}_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $check_dir/sdc_${mode}_${corner}_hold.rpt

set channel [open $result w]
puts $channel [format "%s %s %.6f %.6f" $mode $corner $setup $hold]
close $channel
puts "TIME sdc_check_${mode}_$corner [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]"
