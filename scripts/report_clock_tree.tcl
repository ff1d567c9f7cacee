# Clock tree skew and insertion

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set modes {func shift}
set corners {SS TT FF}
set roots {dsp u_dsp_clock_mux.u_mux obs u_obs_clock_mux.u_mux}

# Measure one mode at one corner in a session of its own, as sign-off does
if {[info exists ::env(CLOCK_TREE_PASS)]} {
    lassign [split $::env(CLOCK_TREE_PASS) ,] mode corner

    # Read the corner's views and the database
    source $platform_dir/liberty_suppressions.tcl
    foreach library [concat \
        [glob $library_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${corner}_nldm_211120.lib.gz] \
        [glob $library_dir/asap7sc7p5t_INVBUF_{L,R,SL}VT_${corner}_nldm_220122.lib.gz] \
        [glob $library_dir/asap7sc7p5t_SEQ_{L,R,SL}VT_${corner}_nldm_220123.lib] \
        [glob $library_dir/fakeram7_256x32.lib $library_dir/fakeram7_128x64.lib $library_dir/fakeregfile_128x64.lib]] {
        read_liberty $library
    }
    read_db $::env(DESIGN_ODB)
    set block [ord::get_db_block]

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

    # Free the shift enable, which OpenSTA lets through no ICG as a clock. The gated registers
    # then count in shift mode too, with the same clock arcs.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }

    # Estimate parasitics as the flow does, with clock wires on M5, unless extracted ones are given
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::env(DESIGN_SPEF_$corner)]} {
        read_spef $::env(DESIGN_SPEF_$corner)
    } elseif {[info exists ::env(DESIGN_SPEF)]} {
        read_spef $::env(DESIGN_SPEF)
    } else {
        estimate_parasitics -placement
    }

    # Trace each register's clock pin back to the clock mux of its tree
    proc tree_of {iterm} {
        global roots
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[$iterm getNet] eq "NULL"} {
                return ""
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set inst [$driver getInst]
            foreach {domain root} $roots {
                if {[$inst getName] eq $root} {
                    return $domain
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

    # Collect the registers' clock pins, and add the regfiles' write clocks, which clock no output
    # and so are missing from the registers
    set pins [sta::all_registers -clock_pins]
    foreach pin [get_pins -quiet */wclk] {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }

    # Measure the latency of each pin's rising edge midway between early and late, which takes out
    # the derates. Clock gates are no sinks.
    sta::worst_slack_cmd max
    set count 0
    set skipped 0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set domain [tree_of $iterm]
        if {$domain eq ""} {
            incr skipped
            continue
        }
        foreach side {min max} {
            dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
                if {[lindex $key 2] eq "rise"} {
                    dict set latency $side [expr {$seconds * 1e12}]
                }
            }
        }
        if {![info exists latency]} {
            incr skipped
            continue
        }
        set middle [expr {([dict get $latency min] + [dict get $latency max]) / 2}]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        dict lappend sinks $domain [list $middle [sta::get_full_name $pin] $slew]
        unset latency
        incr count
    }
    puts "Measured $count clock pins, $skipped outside both trees or unclocked"

    # Print one line for each tree
    dict for {domain entries} $sinks {
        set middles [lsort -real [lmap entry $entries {lindex $entry 0}]]
        set latest [lindex [lsort -real -index 0 $entries] end]
        set slowest [lindex [lsort -real -index 2 $entries] end]
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        puts [format "TREE %s %s %s %d %.1f %.1f %.1f %s %.1f %s" $mode $corner $domain [llength $middles] \
            [lindex $middles 0] $mean [lindex $middles end] [lindex $latest 1] [lindex $slowest 2] [lindex $slowest 1]]
    }
    exit 0
}

# Take the limits in ps, which the environment may tighten
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set pad_limit [expr {[info exists ::env(PAD_LIMIT_PS)] ? $::env(PAD_LIMIT_PS) : 20}]

puts "Clock trees of [file tail $::env(DESIGN_ODB)]"

# Extract the parasitics of a routed database once, with the platform's rules, for all six
# sessions. An unrouted one is timed on placement estimates.
read_db $::env(DESIGN_ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set work [expr {[info exists ::env(CLOCK_TREE_WORK)] ? $::env(CLOCK_TREE_WORK) : "$project_dir/build/checks/clock_tree"}]
    file mkdir $work
    set ::env(DESIGN_SPEF) $work/[file rootname [file tail $::env(DESIGN_ODB)]].spef
    puts "Extracting parasitics of the routed database into $::env(DESIGN_SPEF)"
    define_process_corner -ext_model_index 0 X
    if {[catch {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $::env(DESIGN_SPEF)
    } message]} {
        puts "FAIL clock-tree: cannot extract parasitics ($message)"
        exit 1
    }
    set parasitics "extracted with rcx_patterns.rules"
} elseif {[info exists ::env(DESIGN_SPEF_SS)] || [info exists ::env(DESIGN_SPEF)]} {
    set parasitics "read from the given SPEF"
} else {
    set parasitics "estimated from placement, clock wires on M5"
}
puts "Parasitics $parasitics"

# Start the six sessions side by side, one thread each
set sessions {}
foreach mode $modes {
    foreach corner $corners {
        puts "Measuring $mode at $corner"
        set ::env(CLOCK_TREE_PASS) $mode,$corner
        lappend sessions $mode,$corner [open "|openroad -exit -no_splash -threads 1 [info script] 2>@1" r]
    }
}
unset ::env(CLOCK_TREE_PASS)

# Collect the tree lines, and keep each session's log for a failure
set failures 0
set checks 0
set missed {}
set trees {}
foreach {pass channel} $sessions {
    set log [read $channel]
    if {[catch {close $channel} message]} {
        puts "FAIL session $pass ended with an error"
        puts [string range $log end-2000 end]
        incr failures
        lappend missed "session $pass ended with an error"
        continue
    }
    foreach line [split $log \n] {
        if {[regexp {^Measured} $line]} {
            puts "  $pass: $line"
        }
        if {[lindex $line 0] eq "TREE"} {
            lassign $line - mode corner domain count minimum mean maximum latest_pin slew slew_pin
            dict set trees $mode $corner $domain [dict create count $count minimum $minimum mean $mean \
                maximum $maximum skew [expr {$maximum - $minimum}] latest_pin $latest_pin slew $slew]
        }
    }
}

proc verdict {ok what} {
    global failures checks missed
    puts [format "  %-4s  %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    incr checks
    if {!$ok} {
        incr failures
        lappend missed $what
    }
}

# Print the latencies from the clock port through the mux, and the worst clock-pin slew. The
# insertion is the latest register's.
puts ""
puts [format "%-6s %-3s %-4s %6s %8s %8s %8s %8s %8s" mode corner tree sinks min_ps mean_ps max_ps skew_ps slew_ps]
foreach mode $modes {
    foreach corner $corners {
        foreach domain {dsp obs} {
            if {![dict exists $trees $mode $corner $domain]} {
                continue
            }
            set tree [dict get $trees $mode $corner $domain]
            puts [format "%-6s %-3s %-4s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $mode $corner $domain \
                [dict get $tree count] [dict get $tree minimum] [dict get $tree mean] [dict get $tree maximum] \
                [dict get $tree skew] [dict get $tree slew]]
        }
    }
}
puts ""

# Check skew and insertion of each tree at SS, in both modes
puts "Checks"
set worst_skew 0.0
set worst_insertion 0.0
foreach mode $modes {
    foreach domain {dsp obs} {
        if {![dict exists $trees $mode SS $domain]} {
            verdict 0 "$mode SS $domain measured"
            continue
        }
        set tree [dict get $trees $mode SS $domain]
        set worst_skew [expr {max($worst_skew, [dict get $tree skew])}]
        set worst_insertion [expr {max($worst_insertion, [dict get $tree maximum])}]
        verdict [expr {[dict get $tree skew] <= $skew_limit}] \
            [format "%s SS %s skew %.1f ps within %s ps" $mode $domain [dict get $tree skew] $skew_limit]
        verdict [expr {[dict get $tree maximum] <= $insertion_limit}] \
            [format "%s SS %s insertion %.1f ps at most %s ps (%s)" $mode $domain [dict get $tree maximum] \
                $insertion_limit [dict get $tree latest_pin]]
    }
}

# Check that clk_scan reaches both trees alike in shift mode, their means within the pad limit at
# SS and FF and the skew over both within the skew limit at SS
foreach corner {SS FF} {
    if {![dict exists $trees shift $corner dsp] || ![dict exists $trees shift $corner obs]} {
        verdict 0 "shift $corner both trees measured"
        continue
    }
    set dsp [dict get $trees shift $corner dsp]
    set obs [dict get $trees shift $corner obs]
    set gap [expr {[dict get $obs mean] - [dict get $dsp mean]}]
    verdict [expr {abs($gap) <= $pad_limit}] \
        [format "shift %s clk_obs tree mean %+.1f ps from the clk_dsp tree's, within %s ps" $corner $gap $pad_limit]
    if {$corner eq "SS"} {
        set spread [expr {max([dict get $dsp maximum], [dict get $obs maximum]) - min([dict get $dsp minimum], [dict get $obs minimum])}]
        verdict [expr {$spread <= $skew_limit}] [format "shift SS skew over both trees %.1f ps within %s ps" $spread $skew_limit]
    }
}

if {$failures} {
    puts "FAIL clock-tree: $failures of $checks checks failed ([join $missed {; }]), parasitics $parasitics"
    exit 1
}
puts [format "PASS clock-tree: skew at most %.1f ps (limit %s), insertion at most %.1f ps (limit %s) at SS, trees within %s ps, parasitics %s" \
    $worst_skew $skew_limit $worst_insertion $insertion_limit $pad_limit $parasitics]
