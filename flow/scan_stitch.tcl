# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Name the clock port behind a net: walk back through buffers, inverters, muxes and clock gates
# (their clock pin only) until a port is reached.
proc clock_ports {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [$driver getMaster]
            set gate [string match ICG* [$master getName]]
            if {[$master isSequential] && !$gate} {
                continue
            }
            foreach input [$driver getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                if {$gate && [[$input getMTerm] getName] ne "CLK"} {
                    continue
                }
                lappend pending [$input getNet]
            }
        }
    }
    return [lsort -unique $found]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops as a snake over horizontal bands, so that neighbours in a chain sit close
proc snake_order {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc new_cell {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Remove buffers and tie cells that drive a port net, walking back from the port
proc strip_port_drivers {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master_name [[$driver getMaster] getName]
            if {![regexp {^(BUF|TIE|HB)} $master_name]} {
                error "[$net getName] is driven by [$driver getName] ($master_name), not a buffer or tie"
            }
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0 && [llength [$net getBTerms]] == 0} {
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set upstream [$input getNet]
                    $input disconnect
                    lappend pending $upstream
                }
            }
            odb::dbInst_destroy $driver
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Collect the scan flops by clock domain
set obs_flops {}
set dsp_flops {}
set ports_of_net {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $ports_of_net [$clock_net getName]]} {
        dict set ports_of_net [$clock_net getName] [clock_ports $clock_net]
    }
    set ports [dict get $ports_of_net [$clock_net getName]]
    if {"clk_obs" in $ports} {
        lappend obs_flops $inst
    } elseif {"clk_dsp" in $ports} {
        lappend dsp_flops $inst
    } else {
        error "[$inst getName] is clocked from neither clk_dsp nor clk_obs ($ports)"
    }
}
set flop_count [expr {[llength $obs_flops] + [llength $dsp_flops]}]
puts "Scan stitch: $flop_count flops, [llength $obs_flops] on clk_obs, [llength $dsp_flops] on clk_dsp"

# Cut one list, clk_obs flops first, into chains that differ by one flop at most
set band_height [expr {int(2.7 * $dbu)}]
set ordered [concat [snake_order $obs_flops $band_height] [snake_order $dsp_flops $band_height]]
set obs_names {}
foreach inst $obs_flops {
    dict set obs_names [$inst getName] 1
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # Buffer the chain's input port into the first flop
    set first [lindex $members 0]
    lassign [location $first] x y
    set input_net [port_net $block "scan_in\[$chain\]"]
    set input_buffer [new_cell $block $buffer_master "scan_in_buffer_$chain" $x $y]
    [$input_buffer findITerm A] connect $input_net
    set shift_net [odb::dbNet_create $block "scan_shift_${chain}_0"]
    [$input_buffer findITerm Y] connect $shift_net

    set latches 0
    set previous ""
    set hop 0
    foreach inst $members {
        if {$previous ne ""} {
            set shift_net [[$previous findITerm QN] getNet]
            if {$shift_net eq "NULL"} {
                set shift_net [odb::dbNet_create $block "scan_shift_${chain}_[incr hop]"]
                [$previous findITerm QN] connect $shift_net
            }

            # Put a lock-up latch, open while the clk_obs flop's clock is low, before the first clk_dsp
            # flop. It stands beside the clk_obs flop whose clock it shares, so that its clock pin
            # joins that flop's leaf; placed at the clk_dsp flop in run r04, its pin saw 62.8 ps of
            # slew at TT against 60.
            if {[dict exists $obs_names [$previous getName]] && ![dict exists $obs_names [$inst getName]]} {
                lassign [location $previous] x y
                set latch [new_cell $block $latch_master "scan_lockup_$chain" $x $y]
                [$latch findITerm D] connect $shift_net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set shift_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $shift_net
                incr latches
            }
        }
        [$inst findITerm SI] connect $shift_net
        set previous $inst
    }

    # Drive the chain's output port from the last flop through a buffer of its own
    set output_bterm [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output_bterm getNet]
    if {$output_net ne "NULL"} {
        $output_bterm disconnect
        strip_port_drivers $output_net
    }
    set output_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $output_bterm connect $output_net
    set last_net [[$previous findITerm QN] getNet]
    if {$last_net eq "NULL"} {
        set last_net [odb::dbNet_create $block "scan_shift_${chain}_last"]
        [$previous findITerm QN] connect $last_net
    }
    lassign [location $previous] x y
    set output_buffer [new_cell $block $buffer_master "scan_out_buffer_$chain" $x $y]
    [$output_buffer findITerm A] connect $last_net
    [$output_buffer findITerm Y] connect $output_net

    puts [format "  chain %2d: %5d flops, %d lock-up latch, from %s to %s" $chain $length $latches \
        [$first getName] [$previous getName]]
}
