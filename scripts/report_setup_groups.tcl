# Setup slack by startpoint group

proc fail {message} {
    puts "FAIL setup-groups: $message"
    exit 1
}

foreach name {REPORT_ODB REPORT_LIBERTY REPORT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
foreach file [concat $::env(REPORT_ODB) $spef $::env(REPORT_LIBERTY) $::env(REPORT_SDC)] {
    if {![file exists $file]} {
        fail "cannot read $file"
    }
}
set path_count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 1}]

# Load one corner
foreach library $::env(REPORT_LIBERTY) {
    read_liberty $library
}
read_db $::env(REPORT_ODB)

# Annotate the parasitics, extracted or else estimated from placement as the flow does
proc load_parasitics {} {
    global spef
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}
if {$spef eq ""} {
    if {![info exists ::env(FLOW_HOME)]} {
        fail "FLOW_HOME is not set, so the wire RC for estimate_parasitics cannot be read"
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
}
load_parasitics

# Read the constraints. With extracted parasitics the tree is built, so read them as sign-off
# does: at_mean_arrival then counts every port delay from the register nearest the mean clock
# arrival, which it picks from the parasitics already loaded, and they are loaded again afterwards
# because OpenSTA times a set_load wrongly on a net annotated before it. On a placed database the
# clock nets are not buffered yet, so the clocks stay ideal and the port delays count from the edge.
set ::clock_tree_built [expr {$spef ne ""}]
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
if {$::clock_tree_built} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}
load_parasitics
set parasitics [expr {$spef eq "" ? "parasitics estimated from placement and ideal clocks" : [file tail $spef]}]
puts "Read $::env(REPORT_ODB) with $parasitics and [join [lmap sdc $::env(REPORT_SDC) {file tail $sdc}] {, }]"

# Sort the register clock pins into startpoint groups
set block [ord::get_db_block]
set groups [dict create reset_sync {} input_register {} swap_strobe {} shaper_taps {} shaper_samples {} \
    shaper_rows {} polynomial {} gain_stage {} coefficient_bank {} coefficient_store {} packet_filter {} \
    learner {} capture {} sram {}]
set start_groups [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match {fake*} [get_property [get_lib_cells -of_objects $cell] name]]} {
        set group sram
    } elseif {[string match {u_*_reset_sync.*} $name]} {
        set group reset_sync
    } elseif {[regexp {^u_packet_filter\.in_(data|type|live)} $name] || [string match {u_capture.obs_q*} $name]} {
        set group input_register
    } elseif {[string match {u_coef_store.swap_strobe*} $name]} {
        set group swap_strobe
    } elseif {[regexp {^u_predistorter\.bank\.(active_fir|shadow_fir|fir_taps)} $name]} {
        set group shaper_taps
    } elseif {[regexp {^u_packet_filter\.pf_sample} $name] || [regexp {^u_predistorter\.tributary\[[01]\]\.shaper\.(last_slot|older_odd)} $name]} {
        set group shaper_samples
    } elseif {[regexp {^u_predistorter\.tributary\[[0-9]+\]\.shaper\.} $name]} {
        set group shaper_rows
    } elseif {[regexp {^u_predistorter\.tributary\[[0-9]+\]\.(gain|code)} $name]} {
        set group gain_stage
    } elseif {[regexp {^u_predistorter\.tributary} $name]} {
        set group polynomial
    } elseif {[regexp {^u_predistorter\.} $name]} {
        set group coefficient_bank
    } elseif {[regexp {^u_coef_store\.} $name]} {
        set group coefficient_store
    } elseif {[regexp {^u_packet_filter\.} $name]} {
        set group packet_filter
    } elseif {[regexp {^u_learner\.} $name]} {
        set group learner
    } elseif {[regexp {^u_capture\.} $name]} {
        set group capture
    } else {
        set group other_register
    }
    dict lappend groups $group $pin
    dict set start_groups cell:$name $group
}

# Add the data input ports, the status and sample ports apart from the rest
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name eq "stat_ready"} {
        set group stat_ready
    } elseif {[string match samp_* $name]} {
        set group sample_ports
    } else {
        set group other_ports
    }
    dict lappend groups $group $port
    dict set start_groups port:$name $group
}

# Name the group a path starts in, or none
proc start_group {path} {
    global start_groups
    set pin [get_property $path startpoint]
    if {[$pin is_top_level_port]} {
        set key port:[get_full_name $pin]
    } else {
        set key cell:[get_full_name [$pin instance]]
    }
    return [expr {[dict exists $start_groups $key] ? [dict get $start_groups $key] : ""}]
}
proc endpoint_name {path} {
    return [get_full_name [get_property $path endpoint]]
}
proc startpoint_name {path} {
    return [get_full_name [get_property $path startpoint]]
}

# Read the worst setup path of a filter. With one path for each path group, OpenSTA lists the
# groups in its own order (the set_max_delay group before the clocks), so sort them by slack.
proc worst_path {args} {
    return [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack] 0]
}
proc path_slack {path what} {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        fail "the slack of $what reads '$slack'"
    }
    return $slack
}

# Report the worst path of each group
set table_format "%-18s %7s %9.1f  %s -> %s"
set group_slacks [dict create]
puts ""
puts [format "%-18s %7s %9s  %s" group starts "slack ps" "worst path"]
dict for {group pins} $groups {
    if {![llength $pins]} {
        fail "group $group is empty"
    }
    set path [worst_path -from $pins]
    if {$path eq ""} {
        fail "group $group has no constrained setup path, so its worst slack cannot be read"
    }
    set slack [path_slack $path "group $group's worst path"]
    set start [startpoint_name $path]
    puts [format $table_format $group [llength $pins] $slack $start [endpoint_name $path]]
    set found [start_group $path]
    if {$found ne $group} {
        fail "the worst path of group $group starts at $start, which is in [expr {$found eq "" ? "no group" : "group $found"}]"
    }
    dict set group_slacks $group $slack
}

# Check the groups against the design's worst setup path
set path [worst_path]
if {$path eq ""} {
    fail "the design has no constrained setup path"
}
set design_slack [path_slack $path "the design's worst path"]
set start [startpoint_name $path]
puts [format $table_format design - $design_slack $start [endpoint_name $path]]
set group [start_group $path]
if {$group eq ""} {
    fail "the design's worst setup path starts at $start, which is in no group"
}
set least [tcl::mathfunc::min {*}[dict values $group_slacks]]
if {abs([dict get $group_slacks $group] - $design_slack) > 0.01 || abs($least - $design_slack) > 0.01} {
    fail [format "group %s reads %.2f ps and the least group %.2f ps, but the design's worst setup slack is %.2f ps from %s" \
        $group [dict get $group_slacks $group] $least $design_slack $start]
}
puts [format "The %s group holds the design's worst setup path, %.1f ps" $group $design_slack]

# Worst setup path into the shaper's sum and carry rows, by startpoint group
set shaper_ends [get_pins -hierarchical {u_predistorter.tributary*.shaper.sum_rows*/D u_predistorter.tributary*.shaper.carry_rows*/D}]
puts ""
puts "Into the shaper's [llength $shaper_ends] sum and carry row registers:"
dict for {group pins} $groups {
    set path [worst_path -from $pins -to $shaper_ends]
    if {$path eq ""} {
        puts [format "  %-18s no path" $group]
        continue
    }
    puts [format "  %-18s %9.1f  %s -> %s" $group [get_property $path slack] [startpoint_name $path] [endpoint_name $path]]
}

# Fanout and buffer depth of each synchronized reset
proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc walk_tree {net depth} {
    upvar buffers buffers sinks sinks deepest deepest
    if {$depth > $deepest} {
        set deepest $depth
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer [$inst getMaster]]} {
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    walk_tree [$out getNet] [expr {$depth + 1}]
                }
            }
        } else {
            incr sinks
        }
    }
}
puts ""
foreach pattern {u_dsp_reset_sync.rst* u_obs_reset_sync.rst*} {
    set inst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern] 0]
    if {$inst eq ""} {
        fail "no register $pattern"
    }
    foreach iterm [[$block findInst $inst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set buffers 0
            set sinks 0
            set deepest 0
            walk_tree [$iterm getNet] 0
            puts [format "%s/%s drives %d loads through %d buffers and inverters, at most %d deep" \
                $inst [[$iterm getMTerm] getName] $sinks $buffers $deepest]
        }
    }
}

# Cells of the worst paths, with the arrival where the path leaves the start register
proc print_path {path} {
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set master [expr {[$pin is_top_level_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
        puts [format "    %8.4f %8.4f  %s (%s)" $arrival [expr {$arrival - $launch}] [get_full_name $pin] $master]
    }
}
puts ""
foreach group {reset_sync swap_strobe shaper_taps shaper_samples} {
    set paths [find_timing_paths -from [dict get $groups $group] -to $shaper_ends -path_delay max \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
        puts [format "Worst %s path to the shaper, slack %.1f ps (arrival and time since launch in ps):" $group [get_property $path slack]]
        print_path $path
    }
}
# Worst register endpoints outside the shaper rows
set others 0
puts ""
puts "Worst setup endpoints at registers outside the shaper's rows:"
set worst [find_timing_paths -to [all_registers -data_pins] -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
puts "  of the [llength $worst] worst endpoints"
foreach path $worst {
    set end [endpoint_name $path]
    if {[regexp {shaper\.(sum|carry)_rows} $end]} {
        continue
    }
    puts [format "  %9.1f  %s -> %s" [get_property $path slack] [startpoint_name $path] $end]
    if {[incr others] == 8} {
        break
    }
}
puts "setup-groups: done"
