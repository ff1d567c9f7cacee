# Clock insertion delay

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set modes {func shift}
set corners {SS TT FF}
set mode_clocks {func {clk_dsp clk_obs} shift {clk_scan}}
set roots {dsp u_dsp_clock_mux.u_mux obs u_obs_clock_mux.u_mux}

# Measure one mode at one corner in a session of its own, because OpenSTA mixes the latencies of
# several corners that are loaded together
if {[info exists ::env(LATENCY_PASS)]} {
    lassign [split $::env(LATENCY_PASS) ,] mode corner

    # Read the corner's cell libraries with the SRAMs' typical ones, then the database and the
    # sign-off parasitics of that corner
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    foreach library $::env(LATENCY_LIBS_$corner) {
        read_liberty $library
    }
    read_db $::env(DESIGN_ODB)
    read_spef $::env(LATENCY_SPEF_DIR)/$corner.spef

    # Read the mode's constraints from the project's root, with the tree built
    cd $project_dir
    set ::clock_tree_built 1
    set sdc_prefix constraints/kalinite_dpd
    if {[info exists ::env(KALINITE_SDC_PREFIX)]} {
        set sdc_prefix $::env(KALINITE_SDC_PREFIX)
    }
    read_sdc ${sdc_prefix}_$mode.sdc
    read_sdc ${sdc_prefix}_scan.sdc
    set_propagated_clock [all_clocks]

    # Free the shift enable, which OpenSTA lets through no clock gate as a clock, so that the
    # gated registers count in shift mode too
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }

    # Trace a clock pin back to the clock mux of its tree
    proc tree_of {iterm} {
        global roots
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
                return ""
            }
            set inst [[[$iterm getNet] getFirstOutput] getInst]
            foreach {tree root} $roots {
                if {[$inst getName] eq $root} {
                    return $tree
                }
            }
            set iterm ""
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                    set iterm $input
                }
            }
            if {$iterm eq ""} {
                return ""
            }
        }
        return ""
    }

    # Collect the registers' clock pins and every SRAM clock pin, since a regfile's write clock
    # clocks no output and is missing from the registers
    set pins [sta::all_registers -clock_pins]
    foreach pin [get_pins -quiet {*/clk */rclk */wclk}] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && $pin ni $pins} {
            lappend pins $pin
        }
    }

    # Take the rising edge of each pin midway between early and late, which takes out the
    # derates. Clock gates are no sinks.
    sta::worst_slack_cmd max
    set clocks [dict get $mode_clocks $mode]
    set skipped 0
    set latencies {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            continue
        }
        set tree [tree_of $iterm]
        set kind [expr {[$master isBlock] ? "sram" : "registers"}]
        set vertex [lindex [$pin vertices] 0]
        set found 0
        foreach clock $clocks {
            set sides {}
            foreach side {min max} {
                dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
                    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
                        dict set sides $side [expr {$seconds * 1e12}]
                    }
                }
            }
            if {[dict size $sides] == 2} {
                dict lappend latencies [list $clock $kind $tree] [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
                set found 1
            }
        }
        if {!$found} {
            incr skipped
        }
    }
    puts "Measured [llength $pins] clock pins, $skipped reached by none of [join $clocks {, }]"

    # Print one line for each clock, kind of sink and tree
    dict for {key values} $latencies {
        lassign $key clock kind tree
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "LATENCY %s %s %s %s %s %d %.1f %.1f %.1f" $mode $corner $clock $kind \
            [expr {$tree eq "" ? "none" : $tree}] [llength $values] [lindex $values 0] $mean [lindex $values end]]
    }
    exit 0
}

# Check the inputs before starting a session
set work $::env(LATENCY_WORK)
file mkdir $work
set missing {}
foreach corner $corners {
    if {![info exists ::env(LATENCY_LIBS_$corner)] || ![llength $::env(LATENCY_LIBS_$corner)]} {
        lappend missing "the $corner libraries"
    } else {
        foreach library $::env(LATENCY_LIBS_$corner) {
            if {![file exists $library]} {
                lappend missing $library
            }
        }
    }
    if {![file exists $::env(LATENCY_SPEF_DIR)/$corner.spef]} {
        lappend missing $::env(LATENCY_SPEF_DIR)/$corner.spef
    }
}
if {![file exists $::env(DESIGN_ODB)]} {
    lappend missing $::env(DESIGN_ODB)
}
if {[llength $missing]} {
    puts "FAIL clock-latency: missing [join $missing {, }]"
    exit 1
}
puts "Clock latency of $::env(DESIGN_ODB) with the parasitics in $::env(LATENCY_SPEF_DIR)"

# Run the six sessions, a few at a time with one thread each
set jobs [expr {[info exists ::env(LATENCY_JOBS)] ? $::env(LATENCY_JOBS) : 3}]
set passes {}
foreach mode $modes {
    foreach corner $corners {
        lappend passes $mode,$corner
    }
}
set rows {}
set failures {}
while {[llength $passes]} {
    set sessions {}
    foreach pass [lrange $passes 0 [expr {$jobs - 1}]] {
        puts "Measuring [join [split $pass ,] { at }]"
        set ::env(LATENCY_PASS) $pass
        lappend sessions $pass [open "|openroad -exit -no_splash -threads 1 [info script] 2>@1" r]
    }
    set passes [lrange $passes $jobs end]
    unset ::env(LATENCY_PASS)

    # Keep each session's log, and its tail for a failure
    foreach {pass channel} $sessions {
        set log [read $channel]
        set name [string map {, _} $pass]
        set handle [open $work/latency_$name.log w]
        puts -nonewline $handle $log
        close $handle
        if {[catch {close $channel}]} {
            puts "  $pass: the session ended with an error, see $work/latency_$name.log"
            puts [string range $log end-1500 end]
            lappend failures "$pass ended with an error"
            continue
        }
        foreach line [split $log \n] {
            if {[string match Measured* $line]} {
                puts "  $pass: $line"
            }
            if {[lindex $line 0] eq "LATENCY"} {
                lappend rows [lrange $line 1 end]
            }
        }
    }
}

# Expect every clock of each mode to reach registers on a tree, at every corner
foreach mode $modes {
    foreach corner $corners {
        foreach clock [dict get $mode_clocks $mode] {
            set found [lsearch -all -inline -glob $rows [list $mode $corner $clock registers *]]
            if {![llength $found]} {
                lappend failures "no registers measured on $clock in $mode at $corner"
            }
        }
    }
}

# Print the table and write it for the integration notes
set table $work/clock_latency.tsv
set handle [open $table.[pid] w]
puts $handle [join {mode corner clock sinks tree count min_ps mean_ps max_ps} \t]
puts ""
puts [format "%-6s %-3s %-9s %-9s %-4s %6s %8s %8s %8s" mode corner clock sinks tree count min_ps mean_ps max_ps]
foreach mode $modes {
    foreach corner $corners {
        set found [lsearch -all -inline -glob $rows [list $mode $corner *]]
        foreach row [lsort -index 2 [lsort -index 3 [lsort -index 4 $found]]] {
            puts [format "%-6s %-3s %-9s %-9s %-4s %6d %8.1f %8.1f %8.1f" {*}$row]
            puts $handle [join $row \t]
        }
    }
}
close $handle
puts ""

if {[llength $failures]} {
    file delete $table.[pid]
    puts "FAIL clock-latency: [join $failures {; }]"
    exit 1
}
file rename -force $table.[pid] $table
puts "clock-latency: [llength $rows] rows written to $table"
