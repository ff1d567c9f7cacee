# Kalinite-DPD timing ECO, detailed routing

set report $::env(REPORTS_DIR)/6_0_eco_edits.rpt
set edit_log [open $report a]
proc note {text} {
    puts $::edit_log $text
    puts "eco: $text"
}

read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]

# Set the clock tree's non-default rules aside while routing. Their 36 nm spacing on M1 and M2
# cannot hold at the clock buffers' own pins, which the cells draw 18 nm from the rails, and run
# m02's router kept those markers to the end. The wires stay as the tree's routing drew them.
set rules_aside {}
if {[info exists ::env(KALINITE_ECO_ROUTE_CLOCK_NDR)] && !$::env(KALINITE_ECO_ROUTE_CLOCK_NDR)} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend rules_aside $net $rule
            $net setNonDefaultRule NULL
        }
    }
    note "non-default rules set aside on [expr {[llength $rules_aside] / 2}] clock nets for routing"
}

# Route again where the router stops on a pin without an access point (DRT-1231). It can do so
# on an untouched net next to a new cell, whose wires are then removed as well.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt == 4 || ![llength $pins]} {
        error "detailed routing failed: $message"
    }
    foreach {- pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "detailed routing stopped at $pin, which the database does not have"
        }
        set net [$iterm getNet]
        note "detailed routing stopped at $pin without an access point, rerouting net [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

foreach {net rule} $rules_aside {
    $net setNonDefaultRule $rule
}
if {[info exists ::env(KALINITE_ECO_ROUTE_CLOCK_NDR)]} {
    note "detailed routing ran $attempt times"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $edit_log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
