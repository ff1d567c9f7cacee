# Clock tree completion and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

# Find the leaf buffers of the ungated tree below a mux, as {buffer input_net}
proc tree_leaves {root} {
    set leaves {}
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set clocks_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] && ![string match clkload* [[$iterm getInst] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                set clocks_registers 1
            }
        }
        set driver [[$net getFirstOutput] getInst]
        if {$clocks_registers && $driver ne $root} {
            lappend leaves [list $driver [[$driver findITerm A] getNet]]
        }
    }
    return $leaves
}

# Join each SRAM clock pin to its register tree through a buffer of its own, driven from the
# net that drives the nearest leaf buffer. The macro then sits at the leaves' depth, with the
# flops, and adds no load to a leaf net.
set index 0
foreach record $::sram_clock_pins {
    lassign $record macro_name pin_name root_name
    set macro [$block findInst $macro_name]
    set pin [$macro findITerm $pin_name]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf [tree_leaves [$block findInst $root_name]] {
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance {*}$leaf]
        }
    }
    lassign $best distance leaf input_net
    set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Place the buffer just outside the macro's pin edge
    set macro_box [$macro getBBox]
    set width [[$leaf getMaster] getWidth]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - 3 * $dbu - $width}]
    } else {
        set x [expr {[$macro_box xMax] + 3 * $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Joined %s/%s to the tree beside %s, %.1f um from the pin" \
        $macro_name $pin_name [$leaf getName] [expr {$distance / double($dbu)}]]
    incr index
}

# Drive a clock port's feed from a clock buffer at the port, in place of any buffers that the
# tree builder put on it
proc feed_port {port_name loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $port_name] getNet]
    set old {}
    set nets [list $port_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend old $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match clkload* [$inst getName]]} {
                lappend old $inst
            }
        }
    }
    foreach load $loads {
        $load disconnect
    }
    foreach inst $old {
        set output [lsearch -inline -all -not -exact [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}] NULL]
        odb::dbInst_destroy $inst
        foreach net $output {
            if {![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${port_name}_feed_buffer]
    set feed [odb::dbNet_create $block ${port_name}_feed]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $feed
    foreach load $loads {
        $load connect $feed
    }

    # Place the buffer inside the die beside the port
    set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
    set y [expr {min(max([$box yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Fed $port_name to [llength $loads] mux inputs from ${port_name}_feed_buffer, replacing [llength $old] buffers"
}

# Set the clk_obs mux beside the clk_dsp mux, so that one clk_scan net of equal length feeds both
set dsp_mux [$block findInst u_dsp_clock_mux.u_mux]
set obs_mux [$block findInst u_obs_clock_mux.u_mux]
lassign [$dsp_mux getLocation] x y
$obs_mux setOrient [$dsp_mux getOrient]
$obs_mux setLocation [expr {$x + [[$dsp_mux getMaster] getWidth]}] $y
feed_port clk_scan [list [$dsp_mux findITerm B1] [$obs_mux findITerm B1]]
feed_port clk_dsp [list [$dsp_mux findITerm A1]]
feed_port clk_obs [list [$obs_mux findITerm A1]]

# Move each register that hangs on a branch net of the tree, or lies more than 30 um from its
# leaf buffer, to the nearest leaf net of the same tree, so that it keeps the leaves' depth. The
# builder clusters only nets with more sinks than a fixed count: in run m02 it built the capture
# gate's net (155 registers) as an H-tree whose leaves lay up to 72 um from their registers, and
# hung u_capture.lb_ren_q[0] on a branch net, one buffer ahead of the rest of its tree.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc leaf_nets_below {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set buffers 0
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
                incr buffers
            } elseif {[$master isSequential] && ![$master isBlock]} {
                incr registers
            }
        }
        if {$registers && !$buffers} {
            lappend leaves $net
        }
    }
    return $leaves
}

if {[env_var_equals KALINITE_REGISTERS_TO_NEAREST_LEAF 1]} {
    set moves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set branch 0
        set registers {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [$master getName]]} {
                set branch 1
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend registers [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            }
        }
        foreach item $registers {
            lassign $item iterm distance
            if {$branch || $distance > 30 * $dbu} {
                lappend moves [list $iterm $net $distance]
            }
        }
    }
    set leaves_of {}
    set leaf_count 0
    foreach move $moves {
        lassign $move iterm net distance
        set root [tree_root $net]
        if {![dict exists $leaves_of [$root getName]]} {
            dict set leaves_of [$root getName] [leaf_nets_below $root]
        }
        lassign [[$iterm getInst] getLocation] x y
        set best {}
        foreach leaf [dict get $leaves_of [$root getName]] {
            lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {![llength $best] || $leaf_distance < [lindex $best 0]} {
                set best [list $leaf_distance $leaf]
            }
        }
        if {![llength $best]} {
            error "no leaf net in the tree of [$root getName] for [[$iterm getInst] getName]"
        }
        lassign $best leaf_distance leaf
        if {$leaf eq $net} {
            continue
        }
        $iterm disconnect

        # Give a register with no leaf within 40 um a leaf buffer of its own beside it, fed from
        # the net that feeds the nearest leaf buffer, so that it still sits at the leaves' depth
        if {$leaf_distance > 40 * $dbu} {
            set leaf_buffer [[$leaf getFirstOutput] getInst]
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_leaf_buffer_$leaf_count]
            set own_net [odb::dbNet_create $block clock_leaf_net_$leaf_count]
            $own_net setSigType CLOCK
            [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
            [$buffer findITerm Y] connect $own_net
            $iterm connect $own_net
            $buffer setLocation [expr {max($x - [[$buffer getMaster] getWidth], [[$block getCoreArea] xMin])}] $y
            $buffer setPlacementStatus PLACED
            puts [format "Gave %s a leaf buffer of its own beside it, fed like %s (%.1f um away)" \
                [[$iterm getInst] getName] [$leaf_buffer getName] [expr {$leaf_distance / double($dbu)}]]
            incr leaf_count
            continue
        }
        $iterm connect $leaf
        puts [format "Moved the clock of %s from %s (%.1f um) to leaf net %s (%.1f um)" [[$iterm getInst] getName] \
            [$net getName] [expr {$distance / double($dbu)}] [$leaf getName] [expr {$leaf_distance / double($dbu)}]]
    }
    puts "Checked [llength $moves] registers on branch nets or far from their leaf buffers"
}

# Clock each lock-up latch from the net ahead of its leaf buffer. The latch opens on the falling
# edge, which reached it 33 ps after the latest rising edge at any flop in run m02 (SS, shift),
# about one buffer's delay.
if {[env_var_equals KALINITE_LOCKUP_CLOCK_AHEAD 1]} {
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set leaf_net [$clock_pin getNet]
        set leaf_buffer [[$leaf_net getFirstOutput] getInst]
        if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
            error "lock-up latch [$inst getName] is not clocked from a buffer"
        }
        set ahead [[$leaf_buffer findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $ahead
        puts "Clocked [$inst getName] from [$ahead getName], ahead of [$leaf_buffer getName]"
    }
}

# Give each register that lies far from its leaf buffer a clock buffer of its own beside it. The
# capture clock gate's few registers spread over the die, and in run r10 one of them sat 80 um
# from its leaf and saw 60 ps of clock slew at TT. The two-tap derivative sets
# KALINITE_FAR_CLOCK_BUFFERS to 0 and bounds the leaf clusters' diameter in the tree instead; it
# still lists the registers that would have been buffered.
set far_buffers [expr {![env_var_equals KALINITE_FAR_CLOCK_BUFFERS 0]}]
set far_limit [expr {40 * $dbu}]
set far_count 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]
                || [string match ICG* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $far_limit} {
            continue
        }
        if {!$far_buffers} {
            puts [format "Far from its leaf: %s, %.1f um from %s" [$inst getName] \
                [expr {$distance / double($dbu)}] [[$driver getInst] getName]]
            incr far_count
            continue
        }
        set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clock_far_buffer_$far_count]
        set far_net [odb::dbNet_create $block clock_far_net_$far_count]
        $far_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $far_net
        $iterm connect $far_net
        $buffer setLocation [expr {max($x - [[$buffer getMaster] getWidth], [[$block getCoreArea] xMin])}] $y
        $buffer setPlacementStatus PLACED
        puts [format "Buffered the clock of %s, %.1f um from %s" [$inst getName] \
            [expr {$distance / double($dbu)}] [[$driver getInst] getName]]
        incr far_count
    }
}
if {$far_buffers} {
    puts "Buffered $far_count registers far from their leaf buffers"
} else {
    puts "Left $far_count registers far from their leaf buffers to the tree's clustering"
}

# Average the register clock pins' latencies, per domain, clock and corner
proc mean_latencies {} {
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [sta::all_registers -clock_pins] {
        set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set domain [lindex [lsearch -inline -all -not -exact [dict keys $latencies] clk_scan] 0]
        dict for {clock corners} $latencies {
            dict for {corner seconds} $corners {
                dict lappend sums [list $domain $clock $corner] $seconds
            }
        }
    }
    return [dict map {key values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Time the tree with placement parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the clk_obs tree behind its mux until clk_scan reaches its registers about as late as the
# clk_dsp tree's, so that shift paths between the trees need no hold repair. The pads sit between
# the mux and the tree's root and so count in both modes. A pad adds about 22 ps at SS, and each
# round inserts a few less than the gap asks for. Padding stops while the clk_obs tree is still
# up to one pad ahead on placement parasitics: extracted after routing, run r06's clk_obs tree
# came 13 ps later against the clk_dsp tree than estimated here (+21.9 ps at SS, against 20).
set pad_cell BUFx12_ASAP7_75t_L
set pads 0
for {set round 0} {$round < 6} {incr round} {
    set means [mean_latencies]
    set gaps {}
    foreach corner [lsort -unique [lmap key [dict keys $means] {lindex $key 2}]] {
        set early [dict get $means [list clk_dsp clk_scan $corner]]
        set late [dict get $means [list clk_obs clk_scan $corner]]
        dict set gaps $corner [expr {($early - $late) * 1e12}]
    }
    puts "clk_obs tree ahead of the clk_dsp tree by [dict map {corner gap} $gaps {format %.1f $gap}] ps with $pads pads"
    set gap [tcl::mathfunc::max {*}[dict values $gaps]]
    if {$gap < 22} {
        break
    }
    lassign [$obs_mux getLocation] x y
    for {set count [expr {max(1, int($gap / 30))}]} {$count > 0} {incr count -1} {
        insert_buffer -net [[[$obs_mux findITerm Y] getNet] getName] -buffer_cell $pad_cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name obs_clock_pad_$pads -net_name obs_clock_pad
        incr pads
    }
    estimate_parasitics -placement
}
puts "Padded the clk_obs tree with $pads buffers"
detailed_placement

# Read the flow SDC again with the tree built, so that port budgets count from the registers'
# mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(KALINITE_FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Report each clock's spread of active-edge arrivals at each corner, on placement parasitics
estimate_parasitics -placement
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set by_corner {}
    dict for {pin corners} $pins {
        dict for {corner seconds} $corners {
            dict lappend by_corner $corner [list [expr {$seconds * 1e12}] [get_full_name $pin]]
        }
    }
    dict for {corner arrivals} $by_corner {
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] early early_pin
        lassign [lindex $arrivals end] late late_pin
        puts [format "Clock %s at %s: %d sinks, arrivals %.1f to %.1f ps, spread %.1f ps (%s to %s)" \
            $clock $corner [llength $arrivals] $early $late [expr {$late - $early}] $early_pin $late_pin]
    }
}

# Connect the supply pins of the new cells
global_connect
