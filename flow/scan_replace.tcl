# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $block scan_en]

# A synchronizer's first stage is the one-bit register stage1_q of sync_2ff. Wider registers of
# that name (the learner's pipeline) are ordinary flops.
set first_stage_pattern {\.stage1_q(\$|$)}

# Keep each synchronizer plain: its first stage by name, and the flop that its output reaches
# through a few gates (the synchronous clear), whatever name synthesis gave that second stage.
# A first stage feeds its second stage and nothing else, so this finds no other flop.
proc next_stages {flop} {
    set found {}
    set pending [list [list [[$flop findITerm QN] getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $depth > 3} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [$load getMaster]
            if {[$load_master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $load
                }
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set kept {}
foreach inst [$block getInsts] {
    if {[string match DFFHQNx* [[$inst getMaster] getName]] && [regexp $first_stage_pattern [$inst getName]]} {
        dict set kept [$inst getName] 1
        foreach stage [next_stages $inst] {
            dict set kept [$stage getName] 1
        }
    }
}

# Swap each other DFFHQNx flop for the SDFHx of equal drive and Vt. Flops with an asynchronous
# reset (reset_sync) are of another type and stay plain too.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $kept $name]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    # Note each pin's net, then put a scan flop of the same name in its place
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops to SDFH, [dict size $kept] synchronizer stages kept plain"
foreach name [lsort [dict keys $kept]] {
    puts "  kept $name"
}
