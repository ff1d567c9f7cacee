# Bad databases for the selftests

set source $::env(CHECK_ODB)
set target $::env(BAD_ODB)
set fault $::env(BAD_FAULT)
read_db $source
set db [ord::get_db]
set block [ord::get_db_block]

proc standard_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} {
            lappend cells $inst
        }
    }
    return $cells
}

switch -- $fault {
    crowd {
        # Add a second, unconnected copy of every standard cell
        set count 0
        foreach inst [standard_cells $block] {
            odb::dbInst_create $block [$inst getMaster] bad_copy_[incr count]
        }
        puts "Added $count cell copies"
    }
    slvt {
        # Swap every LVT and RVT cell to its SLVT twin
        set count 0
        foreach inst [standard_cells $block] {
            set name [[$inst getMaster] getName]
            if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] && [set master [$db findMaster $twin]] ne "NULL"} {
                $inst swapMaster $master
                incr count
            }
        }
        puts "Swapped $count cells to SLVT"
    }
    hold {
        # Add BUFx2 cells named as repair_timing names hold buffers, a fifth of the cell area
        set master [$db findMaster BUFx2_ASAP7_75t_R]
        set cell_area 0.0
        foreach inst [standard_cells $block] {
            set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        }
        set count [expr {int(0.2 * $cell_area / ([$master getWidth] * double([$master getHeight]))) + 1}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master hold[expr {900000 + $index}]
        }
        puts "Added $count buffers named hold<N>"
    }
    skew {
        # Put ten buffers in series in front of the clock pin of one clk_dsp register
        set master [$db findMaster BUFx2_ASAP7_75t_R]
        foreach flop [$block getInsts] {
            if {[string match SDFH* [[$flop getMaster] getName]] && [string match u_predistorter.* [$flop getName]]} {
                break
            }
        }
        set pin [$flop findITerm CLK]
        set net [$pin getNet]
        lassign [$flop getLocation] x y
        $pin disconnect
        for {set index 0} {$index < 10} {incr index} {
            set buffer [odb::dbInst_create $block $master bad_clock_delay_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block bad_clock_delay_$index]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
        }
        $pin connect $net
        puts "Delayed the clock of [$flop getName] by ten buffers"
    }
    default {
        error "unknown fault $fault"
    }
}

file mkdir [file dirname $target]
write_db $target
puts "Wrote $target"
