# Kalinite-DPD timing ECO

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set base_dir $::env(ECO_BASE_RESULTS)
set signoff_dir $::env(ECO_SIGNOFF_DIR)
set report $::env(REPORTS_DIR)/6_0_eco_edits.rpt
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Edit log
file mkdir $::env(REPORTS_DIR)
set edit_log [open $report w]
proc note {text} {
    puts $::edit_log $text
    puts "eco: $text"
}

# Read the three corners. The SRAMs have one typical view, which OpenSTA reads once and uses at
# every corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss tt ff
foreach {corner libraries} [list ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) \
                                ff $::env(BC_NLDM_LIB_FILES)] {
    foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $library
    }
}

# Read the routed database and sign-off's extraction of it
read_db $base_dir/6_final.odb
set block [ord::get_db_block]
proc read_extraction {} {
    foreach {corner name} {ss SS tt TT ff FF} {
        set spef $::signoff_dir/parasitics/$name.spef
        if {![file exists $spef]} {
            error "no sign-off extraction at $spef: run sign-off on the base database first"
        }
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
}
read_extraction
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the flow constraints, which time the func and shift paths in one session
cd $project_dir
set ::clock_tree_built 1
read_sdc $::env(KALINITE_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc worst {side corner} {
    set path [lindex [sta::find_timing_paths -path_delay $side -corner $corner \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return "none"
    }
    format %.1f [sta::time_sta_ui [$path slack]]
}

proc report_slack {stage} {
    foreach corner {ss tt ff} {
        note [format "%-14s %s setup %7s ps  hold %7s ps" $stage $corner [worst max $corner] [worst min $corner]]
    }
}

proc endpoints_below {side limit} {
    set found {}
    foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $limit -sort_by_slack] {
        set endpoint [get_full_name [$path pin]]
        if {![dict exists $found $endpoint]} {
            dict set found $endpoint [list $endpoint [format %.1f [sta::time_sta_ui [$path slack]]] \
                                          [get_full_name [get_property $path startpoint]]]
        }
    }
    return [dict values $found]
}

note "base database $base_dir/6_final.odb"
note "hold margin $hold_margin ps, setup margin $setup_margin ps, at SS, TT and FF"
report_slack before

# Snapshot masters, places and connections, so that every edit can be logged and every touched
# net found
proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}
foreach inst [$block getInsts] {
    set before_master([$inst getName]) [[$inst getMaster] getName]
    set before_place([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set before_net([$net getName]) [connections $net]
}

# Remove fill, which goes back once the new cells are placed
set fill_count 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
note "removed $fill_count filler and decap cells"

# Track routing changes from here on
source $project_dir/flow/pre_global_route.tcl
global_route -start_incremental

proc resize {inst name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name to size [$inst getName] to"
    }
    $inst swapMaster $master
}

# Flatten the buffer chains that start the setup-critical paths. The flow strings up to three
# buffers in series on some gain register outputs, so their last loads see about 180 ps of
# buffering. Move every later buffer of such a chain onto the register's own output, drive that
# net from a stronger flop, and take the chain's buffers to SLVT.
set critical {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -corner ss -slack_max $setup_margin -sort_by_slack] {
    set steps {}
    foreach pin [lreverse [[$path_end path] pins]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL"} {
            lappend steps [list $inst [sta::pin_direction $pin]]
        }
    }
    lappend critical [list [get_full_name [$path_end pin]] [format %.1f [sta::time_sta_ui [$path_end slack]]] $steps]
}
note "[llength $critical] setup endpoints under $setup_margin ps at SS"

set flattened {}
foreach item $critical {
    lassign $item endpoint slack steps
    note "  setup $slack ps at $endpoint"

    # Find the launching register's output and the buffers that follow it
    set chain {}
    set register ""
    foreach step $steps {
        lassign $step inst direction
        set master [[$inst getMaster] getName]
        if {$register eq ""} {
            if {[string match SDFH* $master] && $direction eq "output"} {
                set register $inst
            }
            continue
        }
        if {![string match BUF* $master]} break
        if {[lsearch -exact $chain $inst] < 0} {
            lappend chain $inst
        }
    }
    if {[llength $chain] < 2 || [lsearch -exact $flattened [$register getName]] >= 0} continue
    lappend flattened [$register getName]

    set root_net [[$register findITerm QN] getNet]
    foreach inst [lrange $chain 1 end] {
        set input [$inst findITerm A]
        set from [[$input getNet] getName]
        $input disconnect
        $input connect $root_net
        note "  rewired [$inst getName]/A from $from to [$root_net getName]"
    }
    foreach inst $chain {
        set master [[$inst getMaster] getName]
        regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL slvt
        if {$slvt ne $master} {
            resize $inst $slvt
            note "  resized [$inst getName] $master to $slvt"
        }
    }
    set master [[$register getMaster] getName]
    regsub {^SDFHx1_} $master SDFHx3_ stronger
    if {$stronger ne $master} {
        resize $register $stronger
        note "  resized [$register getName] $master to $stronger"
    }
}

# Report the endpoints again. Nets whose connections changed carry only their pins' load until
# they are routed and extracted again.
foreach item $critical {
    set pin [get_pins -quiet [list [lindex $item 0]]]
    if {$pin eq ""} {
        note "  setup endpoint [lindex $item 0] not found after the edits"
        continue
    }
    set now [lindex [sta::find_timing_paths -path_delay max -corner ss -to $pin -endpoint_path_count 1] 0]
    note "  setup at [lindex $item 0] now [format %.1f [sta::time_sta_ui [$now slack]]] ps"
}
report_slack "gain chains"

# Size and swap the threshold voltage on the rest of the setup-critical paths
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -match_cell_footprint -max_utilization 70
report_slack "setup repair"

# Add hold buffers on every endpoint under the hold margin at any corner, keeping setup above its margin
set short [endpoints_below min $hold_margin]
note "[llength $short] hold endpoints under $hold_margin ps"
foreach item $short {
    note "  hold [lindex $item 1] ps at [lindex $item 0] from [lindex $item 2]"
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 70

# Mend the endpoints that the resizer left as they were. It estimates each net that it changes
# from its placement, which can read slower than the extraction, so an endpoint behind such a net
# can look repaired with no new cell on its path. Each gets BUFx2 cells at its pin, one for every
# 8 ps that it lacked on sign-off's extraction.
set mended 0
foreach item $short {
    lassign $item endpoint slack
    set pin [get_pins -quiet [list $endpoint]]
    if {$pin eq ""} {
        error "hold endpoint $endpoint not found after the repair"
    }
    set path [lindex [sta::find_timing_paths -path_delay min -to $pin -endpoint_path_count 1] 0]
    set changed 0
    foreach path_pin [[$path path] pins] {
        set inst [sta::sta_to_db_inst [$path_pin instance]]
        if {$inst ne "NULL" && ![info exists before_master([$inst getName])]} {
            set changed 1
        }
    }
    if {$changed} continue
    set count [expr {int(ceil(($hold_margin - $slack) / 8.0))}]
    for {set k 0} {$k < $count} {incr k} {
        incr mended
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold[expr {900000 + $mended}]
    }
    note "  mended $endpoint ($slack ps) with $count hold buffers"
}
report_slack "hold repair"
foreach item $short {
    set pin [get_pins -quiet [list [lindex $item 0]]]
    if {$pin eq ""} {
        note "  hold endpoint [lindex $item 0] not found after the repair"
        continue
    }
    set now [lindex [sta::find_timing_paths -path_delay min -to $pin -endpoint_path_count 1] 0]
    note "  hold at [lindex $item 0] now [format %.1f [sta::time_sta_ui [$now slack]]] ps"
}

# Place the new and resized cells only
set movable {}
set added_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_master($name)]} {
        lappend movable $inst
        lappend added_cells [sta::find_instance $name]
        continue
    }
    if {$before_master($name) ne [[$inst getMaster] getName]} {
        lappend movable $inst
        continue
    }
    set status($name) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
note "[llength $movable] cells to place"

# Keep a site free on each side of the new cells, which leaves the router room to reach the pins
# of the cells beside them
set_placement_padding -instances $added_cells -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status($name)]} {
        $inst setPlacementStatus $status($name)
    }
}
check_placement -verbose

# Log the edits
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {![info exists before_master($name)]} {
        set out [lindex [lmap iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] getName } else { continue }
        }] 0]
        note "added $name $master at [expr {$x / 1000.0}] [expr {$y / 1000.0}] driving $out"
        incr added
    } elseif {$before_master($name) ne $master} {
        note "resized $name $before_master($name) to $master"
        incr resized
    }
    if {[info exists before_place($name)] && $before_place($name) ne [list [$inst getLocation] [$inst getOrient]]} {
        note "moved $name from [lindex $before_place($name) 0] to [$inst getLocation]"
        incr moved
    }
}
note "cells added $added, resized $resized, moved $moved"

# Find the nets whose connections changed or whose cells moved, and remove their wires
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists before_net($name)] || $before_net($name) ne [connections $net]} {
        dict set touched $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_place($name)] || $before_place($name) eq [list [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    note "rerouted net $name"
}
note "nets rerouted [dict size $touched]"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
close $edit_log

# Save the placed and globally routed database
write_db $::env(RESULTS_DIR)/6_0_eco.odb
