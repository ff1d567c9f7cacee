# Kalinite-DPD timing ECO

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set base_dir $::env(ECO_BASE_RESULTS)
set signoff_dir $::env(ECO_SIGNOFF_DIR)
set report $::env(REPORTS_DIR)/6_0_eco_edits.rpt
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set mode_sdc [expr {[info exists ::env(KALINITE_ECO_MODE_SDC)] ? $::env(KALINITE_ECO_MODE_SDC) : ""}]
set timing_only [info exists ::env(KALINITE_ECO_TIMING_MODE)]
set eco_script [file normalize [info script]]

# Edit log
file mkdir $::env(REPORTS_DIR)
if {$timing_only} {
    set edit_log stdout
    proc note {text} {
        puts "eco: $text"
    }
} else {
    set edit_log [open $report w]
    proc note {text} {
        puts $::edit_log $text
        puts "eco: $text"
    }
}

# Read the three corners. The SRAMs have one typical view, which OpenSTA reads once and uses at
# every corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss tt ff
# Drop the conditions on the ICG cells' clock arcs when timing by mode, as sign-off does. OpenSTA
# passes no clock edge through an ICG whose enable or test enable is held at 1, which in shift
# mode leaves every register behind a clock gate untimed.
proc ungated {library} {
    if {$::mode_sdc eq "" || ![string match *_SEQ_* [file tail $library]]} {
        return $library
    }
    set folder [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : $::env(RESULTS_DIR)}]/eco_liberty
    file mkdir $folder
    set copy $folder/[file tail $library]
    set file [open $library]
    set lines [split [read $file] \n]
    close $file
    set arc ""
    set dropped 0
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*(timing|internal_power|pin|bus|cell)\s*\(} $line]} {
            set arc ""
        }
        regexp {^\s*timing_type : (\w+);} $line -> arc
        if {[string match combinational* $arc] && [regexp {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $line -> indent]} {
            set line $indent
            incr dropped
        }
        lappend kept $line
    }
    set file [open $copy w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "eco: $dropped ICG clock arc conditions dropped from [file tail $library]"
    return $copy
}
foreach {corner libraries} [list ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) \
                                ff $::env(BC_NLDM_LIB_FILES)] {
    foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner [ungated $library]
    }
}

# Read the routed database and sign-off's extraction of it
if {$timing_only} {
    read_db $::env(KALINITE_ECO_TIMING_DB)
} else {
    read_db $base_dir/6_final.odb
}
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
if {$mode_sdc eq ""} {
    read_sdc $::env(KALINITE_FLOW_SDC)
} else {
    # Read one mode's constraints, as sign-off does. This OpenSTA stops with ORD-2018 in the
    # arrival search once a second mode holds input delays with a reference pin, so the session
    # times its own mode (the first in the list) and each other mode is timed in a session of its
    # own on a copy of the database.
    set mode [expr {$timing_only ? $::env(KALINITE_ECO_TIMING_MODE) : [lindex $mode_sdc 0]}]
    foreach file [dict get $mode_sdc $mode] {
        read_sdc $file
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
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
        if {$::mode_sdc eq ""} {
            note [format "%-14s %s setup %7s ps  hold %7s ps" $stage $corner [worst max $corner] [worst min $corner]]
        } else {
            note [format "%-14s %-5s %s setup %7s ps  hold %7s ps" $stage $::mode $corner [worst max $corner] \
                      [worst min $corner]]
        }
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

# Time a copy of the database in this mode alone, for the session that repairs another mode
if {$timing_only} {
    set out [open $::env(KALINITE_ECO_TIMING_OUT) w]
    foreach corner {ss tt ff} {
        puts $out [list slack $corner [worst max $corner] [worst min $corner]]
    }
    foreach item [endpoints_below min $hold_margin] {
        puts $out [list hold {*}$item]
    }
    foreach item [endpoints_below max $setup_margin] {
        puts $out [list setup {*}$item]
    }
    close $out
    exit
}

# Time another mode in a session of its own, on the database as it stands
proc time_mode {mode stage {database ""}} {
    set scratch $::env(RESULTS_DIR)/6_0_eco_$mode
    if {$database eq ""} {
        set database $scratch.odb
        write_db $database
    }
    set ::env(KALINITE_ECO_TIMING_MODE) $mode
    set ::env(KALINITE_ECO_TIMING_DB) $database
    set ::env(KALINITE_ECO_TIMING_OUT) $scratch.txt
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
                           $::eco_script > $scratch.log 2>@1} message]
    array unset ::env KALINITE_ECO_TIMING_*
    if {$failed} {
        error "timing session in mode $mode failed ($message), see $scratch.log"
    }
    set result {}
    set file [open $scratch.txt]
    while {[gets $file line] >= 0} {
        lappend result $line
    }
    close $file
    if {[llength [lsearch -all -index 0 $result slack]] != 3} {
        error "timing session in mode $mode wrote no slack for every corner, see $scratch.log"
    }
    foreach line $result {
        if {[lindex $line 0] eq "slack"} {
            lassign $line - corner setup hold
            note [format "%-14s %-5s %s setup %7s ps  hold %7s ps" $stage $mode $corner $setup $hold]
        }
    }
    file delete $scratch.txt
    if {$database eq "$scratch.odb"} {
        file delete $database
    }
    return $result
}

note "base database $base_dir/6_final.odb"
note "hold margin $hold_margin ps, setup margin $setup_margin ps, at SS, TT and FF"
if {$mode_sdc eq ""} {
    report_slack before
} else {
    note "modes [dict keys $mode_sdc], each with its own constraints: [dict values $mode_sdc]"
    report_slack before
    foreach other [lrange [dict keys $mode_sdc] 1 end] {
        set other_before($other) [time_mode $other before $base_dir/6_final.odb]
    }
}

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

# Repair each other mode's hold in this session, from the misses that its own session finds, with
# BUFx2 cells at the endpoint as above. A mode's misses are mostly scan inputs, whose buffers this
# mode does not time beyond their load.
if {$mode_sdc ne ""} {
    foreach other [lrange [dict keys $mode_sdc] 1 end] {
        set listed [lsearch -all -inline -index 0 $other_before($other) hold]
        note "[llength $listed] $other hold endpoints under $hold_margin ps"
        foreach line $listed {
            note "  hold [lindex $line 2] ps at [lindex $line 1] from [lindex $line 3] ($other)"
        }
        for {set round 1} {1} {incr round} {
            set misses [lsearch -all -inline -index 0 [time_mode $other "$other round $round"] hold]
            if {![llength $misses] || $round > 2} break
            foreach line $misses {
                lassign $line - endpoint slack
                set pin [get_pins -quiet [list $endpoint]]
                if {$pin eq ""} {
                    note "  $other hold endpoint $endpoint ($slack ps) is no cell pin, left as it is"
                    continue
                }
                set count [expr {int(ceil(($hold_margin - $slack) / 8.0))}]
                for {set k 0} {$k < $count} {incr k} {
                    incr mended
                    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                        -buffer_name hold_$other[expr {900000 + $mended}]
                }
                note "  mended $endpoint ($slack ps in $other) with $count hold buffers"
            }
        }
        foreach line $misses {
            note "  $other hold still [lindex $line 2] ps at [lindex $line 1]"
        }
        report_slack "$other repair"
    }
}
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

# Clear the neighbours of each new, resized or moved cell as well. Run m02's router found no
# access point on a neighbour's pin (DRT-1231) and shorted new pins into untouched M2 wires that
# pass over them, so every net with a pin within this many sites and one row of such a cell, or
# with M1 to M3 wiring there, is routed again. Clock nets keep their wires, so that the tree's
# latencies stay as sign-off measured them.
if {[info exists ::env(KALINITE_ECO_ROUTE_CLEAR_SITES)]} {
    set site [[lindex [$block getRows] 0] getSite]
    set reach [expr {$::env(KALINITE_ECO_ROUTE_CLEAR_SITES) * [$site getWidth]}]
    set row_height [$site getHeight]
    set bin 5000
    set boxes {}
    set placed {}
    foreach inst $movable {
        dict set placed [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] || ([info exists before_place($name)] && \
                $before_place($name) ne [list [$inst getLocation] [$inst getOrient]])} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
                               [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]]
        }
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                lappend cleared_bin($i,$j) $box
            }
        }
    }
    proc over_cleared {x0 y0 x1 y1} {
        for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
            for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
                if {![info exists ::cleared_bin($i,$j)]} continue
                foreach box $::cleared_bin($i,$j) {
                    lassign $box a0 b0 a1 b1
                    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                        return 1
                    }
                }
            }
        }
        return 0
    }

    set by_pin 0
    set by_wire 0
    set low_layers {M1 M2 M3}
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set near 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {[over_cleared [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set near 1
                incr by_pin
                break
            }
        }
        if {!$near} {
            $path_iterator begin $wire
            while {!$near && [$path_iterator getNextPath $path]} {
                while {[$path_iterator getNextShape $path_shape]} {
                    set shape [odb::dbWirePathShape_shape_get $path_shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        set layer [[$via getBottomLayer] getName]
                    } else {
                        set layer [[$shape getTechLayer] getName]
                    }
                    if {[lsearch -exact $low_layers $layer] < 0} continue
                    if {[over_cleared [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                        set near 1
                        incr by_wire
                        break
                    }
                }
            }
        }
        if {$near} {
            dict set touched [$net getName] 1
        }
    }
    note "nets beside the placed cells: $by_pin by a pin within $::env(KALINITE_ECO_ROUTE_CLEAR_SITES) sites and a row, $by_wire by M1 to M3 wiring there"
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
