# Floorplan and scan check

set project_dir [file normalize [file join [file dirname [info script]] ..]]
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

# Read the flow's settings
set settings {}
set config [open $project_dir/flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# Perturb the copy in memory, to show that the check fails
if {[info exists ::env(PERTURB)] && $::env(PERTURB) eq "rotate_macro"} {
    set victim [lindex $macros 0]
    puts "Perturbed: [$victim getName] turned to R180"
    $victim setPlacementStatus PLACED
    $victim setOrient R180
}

puts "Check of [file tail $::env(DESIGN_ODB)]"

# Utilization of the core by cells, taps and macros
puts "Utilization"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_limit 56.0
puts [format "  core %.1f x %.1f um, cells %.0f um2, macros %.0f um2" [um [$core dx]] [um [$core dy]] $cell_area $macro_area]
verdict [expr {$utilization <= $utilization_limit}] [format "utilization %.1f%% (at most %.0f%%)" $utilization $utilization_limit]

# Macros: orientation, place, keep-outs, pairs and the datapath band
puts "Macros"
set halo [dict get $settings MACRO_ROWS_HALO_X]
verdict [expr {[llength $macros] == 9}] "[llength $macros] macros (9)"
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    verdict [expr {$orientation in {R0 MY}}] "[$inst getName] is $orientation (R0 or MY)"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict $inside "[$inst getName] lies inside the core"

    # The pins are on the master's west edge, so R0 puts them west and MY east
    set pin_side [expr {$orientation eq "MY" ? "east" : "west"}]
    if {$pin_side eq "west"} {
        set room [um [expr {[$box xMin] - [$core xMin]}]]
    } else {
        set room [um [expr {[$core xMax] - [$box xMax]}]]
    }
    verdict [expr {$room >= 2 * $halo}] [format "[$inst getName] pins face %s, toward %.1f um of logic" $pin_side $room]
}

# No cell or other macro within a halo of each macro
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set reach [expr {int($halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
            if {$intruders < 5} {
                puts "        [$other getName] within the halo of [$inst getName]"
            }
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no cell or macro within $halo um of a macro ($intruders found)"

# Facing pairs along the south edge, 12 um apart at least
set south {}
foreach inst $macros {
    if {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] < 1.0 && [[$inst getMaster] getName] ne "fakeram7_256x32"} {
        lappend south [list [[$inst getBBox] xMin] $inst]
    }
}
set south [lmap item [lsort -integer -index 0 $south] {lindex $item 1}]
verdict [expr {[llength $south] == 8}] "[llength $south] macros along the south edge (8)"
foreach {left right} $south {
    if {$right eq ""} {
        break
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set facing [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"}]
    verdict [expr {$facing && $channel >= 12.0}] [format "[$left getName] and [$right getName] face each other across %.2f um" $channel]
}

# The coefficient store at the north-west corner, mirrored
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set box [$inst getBBox]
        set corner [expr {[um [expr {[$box xMin] - [$core xMin]}]] < 1.0 && [um [expr {[$core yMax] - [$box yMax]}]] < 1.0}]
        verdict [expr {$corner && [$inst getOrient] eq "MY"}] "[$inst getName] at the north-west corner, MY"
    }
}

# The west-to-east datapath band, the middle fifth of the core, stays clear of macros
set band_low [expr {[$core yMin] + 0.4 * [$core dy]}]
set band_high [expr {[$core yMin] + 0.6 * [$core dy]}]
set blocking {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
        lappend blocking [$inst getName]
    }
}
verdict [expr {[llength $blocking] == 0}] [format "datapath band %.1f to %.1f um clear of macros %s" [um $band_low] [um $band_high] $blocking]

# Pins on their sides
puts "Pins"
set sides {
    west  {samp_data* samp_type clk_dsp rst_dsp_n}
    east  {dac_code*}
    south {obs_data* clk_obs rst_obs_n}
    north {stat_data* stat_valid stat_ready scan_in* scan_out* clk_scan scan_mode scan_en}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {$side ne $wanted} {
        lappend misplaced "$name ($side, wanted $wanted)"
    }
    incr counted
}
verdict [expr {[llength $misplaced] == 0}] "$counted signal pins on their sides [lrange $misplaced 0 4]"

# Routing layers
puts "Layers"
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
verdict [expr {$min_layer eq "M2" && $max_layer eq "M7"}] "signals routed on $min_layer to $max_layer (M2 to M7)"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && [string range $layer 1 end] > 7) || ($supply && $layer ne "M9")} {
                lappend high_pins "[$bterm getName] on $layer"
            }
        }
    }
}
verdict [expr {[llength $high_pins] == 0}] "signal pins at M7 or below, supply pins on M9 [lrange $high_pins 0 4]"

# Scan chains
puts "Scan chains"
proc clock_ports {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set gate [string match ICG* [[$driver getMaster] getName]]
            if {[[$driver getMaster] isSequential] && !$gate} {
                continue
            }
            foreach input [$driver getITerms] {
                if {![$input isInputSignal]} {
                    continue
                }
                if {$gate && [[$input getMTerm] getName] ne "CLK"} {
                    continue
                }
                lappend pending [$input getNet]
            }
        }
    }
    return $found
}

# Follow a shift net through buffers to the next scan input, latch or chain output
proc next_hop {net} {
    set pending [list $net]
    set count 0
    while {[llength $pending] && [incr count] < 200} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name] && $pin eq "SI"} {
                return [list flop $inst]
            }
            if {[string match DLL* $master_name] && $pin eq "D"} {
                return [list latch $inst]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return {}
}

set chain_count [dict get $settings SCAN_CHAINS]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set ports_of_net {}
set stitched 0
set order_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set hop [next_hop [$bterm getNet]]
    set length 0
    set domain_seen {}
    set last_obs ""
    set lockups 0
    while {[llength $hop] && [lindex $hop 0] ne "port"} {
        lassign $hop kind inst
        if {$kind eq "latch"} {
            incr lockups
            set hop [next_hop [[$inst findITerm Q] getNet]]
            continue
        }
        incr length
        set clock_net [[$inst findITerm CLK] getNet]
        if {![dict exists $ports_of_net [$clock_net getName]]} {
            dict set ports_of_net [$clock_net getName] [clock_ports $clock_net]
        }
        set ports [dict get $ports_of_net [$clock_net getName]]
        set domain [expr {"clk_obs" in $ports ? "obs" : "dsp"}]
        if {$domain eq "obs" && "dsp" in $domain_seen} {
            lappend order_faults "chain $chain has [$inst getName] on clk_obs after a clk_dsp flop"
        }
        lappend domain_seen $domain
        if {$length > 100000} {
            break
        }
        set hop [next_hop [[$inst findITerm QN] getNet]]
    }
    set ended [expr {[llength $hop] && [lindex $hop 1] eq "scan_out\[$chain\]"}]
    if {$length > 0} {
        incr stitched
    }
    set crossings [expr {"obs" in $domain_seen && "dsp" in $domain_seen}]
    if {$crossings && $lockups != 1} {
        lappend order_faults "chain $chain crosses from clk_obs to clk_dsp with $lockups lock-up latches"
    }
    puts [format "        chain %2d: %5d flops, %d lock-up latch, ends at %s" $chain $length $lockups \
        [expr {$ended ? "scan_out\[$chain\]" : "no scan_out"}]]
    if {!$ended} {
        lappend order_faults "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set total [tcl::mathop::+ {*}$lengths]
verdict [expr {$stitched == $chain_count}] "$stitched of $chain_count chains stitched"
verdict [expr {$longest - $shortest <= 1}] "chains of $shortest to $longest flops, balanced within one"
verdict [expr {$total == $scan_flops}] "$total of $scan_flops scan flops on a chain"
verdict [expr {[llength $order_faults] == 0}] "clk_obs flops lead, one lock-up latch before clk_dsp [lrange $order_faults 0 3]"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS: floorplan and scan targets met"
