# Clock tree setup

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average layer
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their clock nets, so that the tree builder puts them on no macro
# tree of their own. The hook after the tree joins each to a leaf of its register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set root [[$net getFirstOutput] getInst]
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$root getName]]
        $iterm disconnect
    }
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins ahead of the tree"
