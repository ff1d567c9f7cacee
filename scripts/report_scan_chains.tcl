# Scan chain order and lengths

set odb $::env(DESIGN_ODB)
set work $::env(CHAINS_WORK)
puts "Scan chains of $odb"

# Read the database
if {![file exists $odb] || [catch {read_db $odb} message]} {
    puts "FAIL scan-chains: cannot read $odb"
    exit 1
}
set block [ord::get_db_block]
set roots {clk_dsp u_dsp_clock_mux.u_mux clk_obs u_obs_clock_mux.u_mux}

# Name the functional clock of a register by walking its clock pin back to a clock mux
proc clock_of {inst} {
    global roots
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64 && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver_inst [$driver getInst]
        foreach {clock root} $roots {
            if {[$driver_inst getName] eq $root} {
                return $clock
            }
        }
        set iterm "NULL"
        foreach input [$driver_inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                set iterm $input
            }
        }
    }
    return "none"
}

# Follow a shift net through buffers and inverters to the next scan input, lock-up latch or
# scan output. The result is {kind name inversions}.
proc next_hop {net} {
    set pending [list [list $net 0]]
    set found {}
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop [$inst getName] $inversions]
            } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                lappend found [list latch [$inst getName] $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
                lappend pending [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
            }
        }
    }
    return $found
}

# Walk each chain from its input port to its output port
set chains {}
set on_chain {}
set failures {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set hop [next_hop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set flops {}
    set latches {}
    set inversions 0
    set output ""
    while {1} {
        if {[llength $hop] != 1} {
            lappend failures "chain $chain forks or stops after [llength $flops] flops ([llength $hop] next hops)"
            break
        }
        lassign [lindex $hop 0] kind name count
        incr inversions $count
        set inst [$block findInst $name]
        if {$kind eq "port"} {
            set output $name
            break
        } elseif {$kind eq "latch"} {
            lappend latches [list $name [llength $flops]]
            set hop [next_hop [[$inst findITerm Q] getNet]]
            continue
        }
        if {[dict exists $on_chain $name]} {
            lappend failures "$name is on chain $chain and chain [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $chain
        lappend flops [list $name [clock_of $inst]]

        # Leave the flop by the output that feeds the chain, QN as stitched or Q
        set hop {}
        foreach output_pin {QN Q} {
            set iterm [$inst findITerm $output_pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set hop [next_hop [$iterm getNet]]
                incr inversions [expr {$output_pin eq "QN" && [llength $hop]}]
                if {[llength $hop]} {
                    break
                }
            }
        }
    }
    if {$output ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at [expr {$output eq {} ? {no port} : $output}], not scan_out\[$chain\]"
    }
    set obs [llength [lsearch -all -index 1 $flops clk_obs]]
    set dsp [llength [lsearch -all -index 1 $flops clk_dsp]]
    set first_dsp [lsearch -index 1 $flops clk_dsp]
    dict set chains $chain [dict create flops [llength $flops] obs $obs dsp $dsp latches $latches \
        inversions $inversions head [lindex $flops 0 0] last [lindex $flops end 0] \
        first_dsp [expr {$first_dsp < 0 ? "" : [lindex $flops $first_dsp 0]}] \
        order [lmap flop $flops {lindex $flop 1}]]
}
if {![dict size $chains]} {
    lappend failures "the database has no scan_in\[0\] port"
}

# Check that each chain holds its clk_obs flops ahead of its clk_dsp ones, with a lock-up latch
# between them
dict for {chain data} $chains {
    set order [dict get $data order]
    set obs [dict get $data obs]
    if {$obs && [lsort -unique [lrange $order 0 [expr {$obs - 1}]]] ne "clk_obs"} {
        lappend failures "chain $chain mixes clk_dsp flops into its clk_obs part"
    }
    if {$obs && [dict get $data dsp] && [lsearch -all -index 1 [dict get $data latches] $obs] eq ""} {
        lappend failures "chain $chain has no lock-up latch between its clk_obs and clk_dsp flops"
    }
}

# Count the registers on no chain, by master
set off_chain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]
            && ![string match scan_lockup_* [$inst getName]] && ![dict exists $on_chain [$inst getName]]} {
        dict lappend off_chain [$master getName] [$inst getName]
    }
}

# Print the table and write it for the integration notes
file mkdir $work
set table $work/scan_chains.tsv
set handle [open $table.[pid] w]
puts $handle [join {chain flops clk_obs clk_dsp latches inversions head first_clk_dsp last} \t]
puts [format "%5s %6s %7s %7s %7s %10s  %s" chain flops clk_obs clk_dsp latches inversions "head, first clk_dsp flop, last"]
dict for {chain data} $chains {
    set row [list $chain [dict get $data flops] [dict get $data obs] [dict get $data dsp] \
        [llength [dict get $data latches]] [dict get $data inversions] [dict get $data head] \
        [expr {[dict get $data first_dsp] eq "" ? "-" : [dict get $data first_dsp]}] [dict get $data last]]
    puts $handle [join $row \t]
    puts [format "%5d %6d %7d %7d %7d %10d  %s" {*}[lrange $row 0 5] [join [lrange $row 6 end] {, }]]
}
dict for {master names} $off_chain {
    puts $handle [join [list off_chain $master [llength $names] [join [lsort $names] " "]] \t]
    puts "  on no chain: [llength $names] $master ([join [lrange [lsort $names] 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}])"
}
close $handle

if {[llength $failures]} {
    file delete $table.[pid]
    puts "FAIL scan-chains: [join $failures {; }]"
    exit 1
}
file rename -force $table.[pid] $table
puts "scan-chains: [dict size $chains] chains, [dict size $on_chain] flops, written to $table"
