# Setup slack by startpoint group

foreach name {REPORT_ODB REPORT_SPEF REPORT_LIBERTY REPORT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup-groups: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(REPORT_ODB) $::env(REPORT_SPEF) $::env(REPORT_LIBERTY) $::env(REPORT_SDC)] {
    if {![file exists $file]} {
        puts "FAIL setup-groups: cannot read $file"
        exit 1
    }
}
set path_count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 1}]

# Load one corner with the extracted parasitics
foreach library $::env(REPORT_LIBERTY) {
    read_liberty $library
}
read_db $::env(REPORT_ODB)
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(REPORT_SPEF)
puts "Read $::env(REPORT_ODB) with [file tail $::env(REPORT_SPEF)] and [join [lmap sdc $::env(REPORT_SDC) {file tail $sdc}] {, }]"

# Sort the register clock pins into startpoint groups
set block [ord::get_db_block]
set groups [dict create reset_sync {} input_register {} swap_strobe {} shaper_taps {} shaper_samples {} internal_register {}]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match {u_*_reset_sync.*} $name]} {
        set group reset_sync
    } elseif {[regexp {^u_packet_filter\.in_(data|type|live)} $name] || [string match {u_capture.obs_q*} $name]} {
        set group input_register
    } elseif {[string match {u_coef_store.swap_strobe*} $name]} {
        set group swap_strobe
    } elseif {[regexp {^u_predistorter\.bank\.(active_fir|shadow_fir|fir_taps)} $name]} {
        set group shaper_taps
    } elseif {[regexp {^u_packet_filter\.pf_sample} $name] || [regexp {^u_predistorter\.tributary\[[01]\]\.shaper\.(last_slot|older_odd)} $name]} {
        set group shaper_samples
    } else {
        set group internal_register
    }
    dict lappend groups $group $pin
}
dict set groups input_port [lsearch -all -inline -not -regexp [all_inputs] {^clk_}]

# Worst setup path from each group
proc endpoint_name {path} {
    return [get_full_name [get_property $path endpoint]]
}
proc startpoint_name {path} {
    return [get_full_name [get_property $path startpoint]]
}
puts ""
puts [format "%-18s %7s %9s  %s" group starts "slack ps" "worst path"]
dict for {group pins} $groups {
    if {![llength $pins]} {
        puts "FAIL setup-groups: group $group is empty"
        exit 1
    }
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts [format "%-18s %7d %9s  no constrained path" $group [llength $pins] -]
        continue
    }
    set path [lindex $paths 0]
    set start [startpoint_name $path]
    puts [format "%-18s %7d %9.1f  %s -> %s" $group [llength $pins] [get_property $path slack] $start [endpoint_name $path]]
}

# Worst setup path into the shaper's sum and carry rows, by startpoint group
set shaper_ends [get_pins -hierarchical {u_predistorter.tributary*.shaper.sum_rows*/D u_predistorter.tributary*.shaper.carry_rows*/D}]
puts ""
puts "Into the shaper's [llength $shaper_ends] sum and carry row registers:"
dict for {group pins} $groups {
    set paths [find_timing_paths -from $pins -to $shaper_ends -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts [format "  %-18s no path" $group]
        continue
    }
    set path [lindex $paths 0]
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
        puts "FAIL setup-groups: no register $pattern"
        exit 1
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
    set paths [find_timing_paths -from [dict get $groups $group] -to $shaper_ends -path_delay max -group_path_count $path_count -endpoint_path_count 1]
    foreach path $paths {
        puts [format "Worst %s path to the shaper, slack %.1f ps (arrival and time since launch in ps):" $group [get_property $path slack]]
        print_path $path
    }
}
# Worst register endpoints outside the shaper rows. Ports are left to sign-off's port budgets,
# which count from the mean clock arrival at the port registers rather than from the SDC's delays.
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
