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
# resizer names each of those hold<N>, and the derivative's repair names the buffers that mend
# shift endpoints hold_shift<N>, so they are counted by name.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set hold_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold(_shift)?[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
        lappend hold_insts [list $inst $area]
    }
}
dict for {name count} $hold_masters {
    puts [format "  %-24s %6d" $name $count]
}
puts [format "  hold buffers %d, %.1f um2 of %.1f um2 of standard cells" $hold_count $hold_area $cell_area]

# Collect what lies at the ends of a chain, away from the driver (forward) or towards it (back).
# Buffers and inverters are passed, and logic gates too when through_logic is set.
proc chain_ends {iterm direction through_logic} {
    set ends {}
    set pending [list [$iterm getNet]]
    set seen {}
    while {[llength $pending] && [dict size $seen] < 256} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            lappend ends [list open ""]
            continue
        }
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq [expr {$direction eq "back" ? "INPUT" : "OUTPUT"}]} {
                lappend ends [list port [$bterm getName]]
            }
        }
        foreach other [$net getITerms] {
            if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                continue
            }
            set inst [$other getInst]
            set master [$inst getMaster]
            set pin [[$other getMTerm] getName]
            if {[$master getType] eq "BLOCK"} {
                lappend ends [list macro [$inst getName] $pin]
            } elseif {[$master findMTerm CLK] ne "NULL"} {
                lappend ends [list register [$inst getName] $pin]
            } elseif {[string match TIE* [$master getName]]} {
                lappend ends [list tie [$inst getName] $pin]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] || $through_logic} {
                foreach next [$inst getITerms] {
                    if {$direction eq "back" ? [$next isInputSignal] : [$next isOutputSignal]} {
                        lappend pending [$next getNet]
                    }
                }
            } else {
                lappend ends [list logic [$inst getName] $pin]
            }
        }
    }
    if {[llength $pending]} {
        lappend ends [list cut ""]
    }
    return $ends
}

# Name the tree of a register by walking its clock pin back to a clock mux, as the clock-tree
# report does
proc tree_of {inst} {
    global tree_cache
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set first [[$iterm getNet] getId]
    if {[info exists tree_cache($first)]} {
        return $tree_cache($first)
    }
    set tree ""
    for {set depth 0} {$depth < 64 && $iterm ne ""} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver_inst [$driver getInst]
        if {[regexp {^u_(dsp|obs)_clock_mux\.} [$driver_inst getName] -> tree]} {
            break
        }
        set iterm ""
        foreach input [$driver_inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                set iterm $input
            }
        }
    }
    set tree_cache($first) $tree
    return $tree
}

# Keep the ends of one kind
proc ends_of_kind {ends kinds} {
    lmap end $ends {expr {[lindex $end 0] in $kinds ? $end : [continue]}}
}

# Add a buffer to a contributor's count and area
proc tally {key area} {
    global breakdown
    lassign [dict get $breakdown $key] count sum
    dict set breakdown $key [list [incr count] [expr {$sum + $area}]]
}

# Trace each hold buffer's chain to its start and its sinks and pick the contributor, in this
# order: an SRAM pin, a scan port, another port, the coefficient swap, a shift hop, the rest. A
# chain that reaches both a scan input and a functional pin counts as functional, because both
# are timed in func mode and the trace cannot tell which one asked for the buffer. The
# breakdown only reports, so an error in it is printed and leaves the verdict alone.
set contributors {
    sram_outputs "SRAM outputs into registers"
    sram_inputs "registers into SRAM inputs"
    scan_ports "scan ports"
    functional_ports "functional ports"
    coefficient_swap "coefficient swap fanout"
    shift_across_trees "shift hops between the clk_obs and clk_dsp trees"
    shift_one_tree "shift hops within one tree"
    rest "other register to register paths"
    unconnected "on no net"
}
set swap_starts {^(u_predistorter\.bank\.(shadow_|strobe_|stage7_load)|u_coef_store\.swap_strobe)}
set swap_sinks {^u_predistorter\.bank\.(active_|fir_taps|coef_a|gain)}
if {[catch {
    foreach key [dict keys $contributors] {
        dict set breakdown $key [list 0 0.0]
    }
    set mixed 0
    set through_logic 0
    set cut 0
    set rest_units {}
    set port_counts {}
    set macro_counts {}
    foreach entry $hold_insts {
        lassign $entry inst area
        if {[[$inst findITerm A] getNet] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
            tally unconnected $area
            continue
        }

        # Trace through buffers and inverters, and on through gates where the chain meets one
        set starts [chain_ends [$inst findITerm A] back 0]
        if {[llength [ends_of_kind $starts logic]]} {
            set starts [chain_ends [$inst findITerm A] back 1]
            incr through_logic
        }
        set sinks [chain_ends [$inst findITerm Y] forward 0]
        if {[llength [ends_of_kind $sinks logic]]} {
            set sinks [chain_ends [$inst findITerm Y] forward 1]
            incr through_logic
        }
        if {[llength [ends_of_kind [concat $starts $sinks] cut]]} {
            incr cut
        }

        # Sort the ends
        set registers [ends_of_kind $sinks register]
        set shift_sinks [lmap end $registers {expr {[lindex $end 2] eq "SI" ? $end : [continue]}}]
        set sink_names [lmap end $registers {expr {[lindex $end 2] eq "SI" ? [continue] : [lindex $end 1]}}]
        set start_names [lmap end [ends_of_kind $starts register] {lindex $end 1}]
        set ports [lmap end [concat [ends_of_kind $starts port] [ends_of_kind $sinks port]] {lindex $end 1}]
        if {[llength $shift_sinks] && [llength $sink_names]} {
            incr mixed
        }

        # Pick the contributor
        if {[llength [ends_of_kind $starts macro]]} {
            set key sram_outputs
        } elseif {[llength [ends_of_kind $sinks macro]]} {
            set key sram_inputs
        } elseif {[llength [lsearch -all -regexp $ports {^scan_}]]} {
            set key scan_ports
        } elseif {[llength $ports]} {
            set key functional_ports
        } elseif {[llength $sink_names] && ([llength [lsearch -all -regexp $start_names $swap_starts]]
                || [llength [lsearch -all -regexp $sink_names $swap_sinks]])} {
            set key coefficient_swap
        } elseif {[llength $shift_sinks] && ![llength $sink_names]} {
            set key shift_one_tree
            set hop [concat [ends_of_kind $starts register] $shift_sinks]
            set trees [lsort -unique [lmap end $hop {tree_of [$block findInst [lindex $end 1]]}]]
            if {[llength $trees] > 1 || [llength [lsearch -all -glob [lmap end $hop {lindex $end 1}] scan_lockup_*]]} {
                set key shift_across_trees
            }
        } else {
            set key rest
            dict incr rest_units [expr {[llength $sink_names] ? [lindex [split [lindex $sink_names 0] .] 0] : "no sink"}]
        }
        if {$key in {sram_outputs sram_inputs}} {
            set macros [lmap end [ends_of_kind [concat $starts $sinks] macro] {
                [[$block findInst [lindex $end 1]] getMaster] getName}]
            foreach macro [lsort -unique $macros] {
                dict incr macro_counts $macro
            }
        }
        if {$key in {scan_ports functional_ports}} {
            foreach port [lsort -unique [lmap name $ports {regsub {\[[0-9]+\]$} $name ""}]] {
                dict incr port_counts $port
            }
        }
        tally $key $area
    }

    # Print the breakdown
    puts "  hold buffers by contributor, traced along their chains"
    puts [format "    %-20s %7s %9s  %s" contributor buffers area_um2 meaning]
    set total_count 0
    set total_area 0.0
    dict for {key label} $contributors {
        lassign [dict get $breakdown $key] count sum
        puts [format "    %-20s %7d %9.1f  %s" $key $count $sum $label]
        incr total_count $count
        set total_area [expr {$total_area + $sum}]
    }
    puts [format "    %-20s %7d %9.1f" total $total_count $total_area]
    set macros [lsort -stride 2 -index 1 -integer -decreasing $macro_counts]
    puts "    SRAM chains by macro: [join [lmap {macro count} $macros {string cat $macro " " $count}] {, }]"
    set ports [lsort -stride 2 -index 1 -integer -decreasing $port_counts]
    puts "    port chains by port: [join [lmap {port count} $ports {string cat $port " " $count}] {, }]"
    set units [lsort -stride 2 -index 1 -integer -decreasing $rest_units]
    puts "    rest by unit of the sink: [join [lmap {unit count} $units {string cat $unit " " $count}] {, }]"
    puts "    $mixed chains reach both a scan input and a functional pin and count as functional"
    puts "    $through_logic traces passed a logic gate, $cut stopped at 256 nets"
} message]} {
    puts "  hold buffers by contributor: not made ($message)"
}

if {$cell_area <= 0} {
    puts "FAIL hold-buffers: no standard cells in $odb"
    exit 1
}

# Compare with the insertions that the flow's logs report
set logged 0
set read_logs {}
if {[info exists ::env(CHECK_LOGS)]} {
    set patterns {}
    foreach folder $::env(CHECK_LOGS) {
        lappend patterns $folder/4_1_cts.log $folder/5_1_grt.log $folder/6_0_eco.log
    }
    foreach log [lsort [glob -nocomplain {*}$patterns]] {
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
    puts "  no CTS, global-route or ECO log read, so the count is not compared with one"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold buffers, %.1f um2, %.2f%% of the standard-cell area, limit %.0f%%" $hold_count $hold_area $share $limit]
if {$share > $limit} {
    puts "FAIL hold-buffers: $figure"
    exit 1
}
puts "PASS hold-buffers: $figure"
