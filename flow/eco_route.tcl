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

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $edit_log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
