# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Place every signal pin where the site figure has it, for a product that must fit release 1.1's
# site. The pins are then fixed and the IO placer has none left, so no constraint is set for it:
# with every pin fixed, place_pins stops on an assertion when pin regions are given.
if {[env_var_exists_and_non_empty KALINITE_PIN_SITE]} {
    set site [open $::env(KALINITE_PIN_SITE)]
    set placed 0
    foreach line [split [read $site] \n] {
        if {[lindex $line 0] ne "pin" || [lindex $line 2] eq "M9"} {
            continue
        }
        lassign $line _ name layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    close $site
    if {$placed != [llength [$block getBTerms]] - 2} {
        error "placed $placed pins from $::env(KALINITE_PIN_SITE), not every signal pin of [llength [$block getBTerms]] ports"
    }
    puts "Placed $placed pins from $::env(KALINITE_PIN_SITE)"
    return
}

# Keep pins off the die edge where a macro stands flush with the core, so that each pin has a
# free route inward. Spans are in microns along the edge, widened by the halo.
set halo 2.0
set excluded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {max(0.0, [$box xMin] / double($dbu) - $halo)}]
    set right [expr {min([$die xMax] / double($dbu), [$box xMax] / double($dbu) + $halo)}]
    set bottom [expr {max(0.0, [$box yMin] / double($dbu) - $halo)}]
    set top [expr {min([$die yMax] / double($dbu), [$box yMax] / double($dbu) + $halo)}]
    set edge_margin 3.0
    if {$bottom - [$die yMin] / double($dbu) < $edge_margin} {
        lappend excluded bottom:[format %.2f $left]-[format %.2f $right]
    }
    if {[$die yMax] / double($dbu) - $top < $edge_margin} {
        lappend excluded top:[format %.2f $left]-[format %.2f $right]
    }
    if {$left - [$die xMin] / double($dbu) < $edge_margin} {
        lappend excluded left:[format %.2f $bottom]-[format %.2f $top]
    }
    if {[$die xMax] / double($dbu) - $right < $edge_margin} {
        lappend excluded right:[format %.2f $bottom]-[format %.2f $top]
    }
}

# The clock muxes end up near the middle of the die, where the trees start. Run r04 had clk_scan
# over 100 um from them, and 346 ps of insertion at SS in shift against 350: put clk_scan at the
# middle of the north edge and clk_dsp at the middle of the west edge.
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set mid_x [expr {$die_width / 2}]
set mid_y [expr {$die_height / 2}]
set_io_pin_constraint -region top:[format %.2f [expr {$mid_x - 3}]]-[format %.2f [expr {$mid_x + 3}]] \
    -pin_names [get_ports clk_scan]
set_io_pin_constraint -region left:[format %.2f [expr {$mid_y - 3}]]-[format %.2f [expr {$mid_y + 3}]] \
    -pin_names [get_ports clk_dsp]

# West: samples and the clk_dsp reset
set_io_pin_constraint -region left:* -pin_names [get_ports {samp_data[*] samp_type rst_dsp_n}]

# East: DAC codes
set_io_pin_constraint -region right:* -pin_names [get_ports {dac_code[*]}]

# South: loopback data, clk_obs and its reset
set_io_pin_constraint -region bottom:* -pin_names [get_ports {obs_data[*] clk_obs rst_obs_n}]

# North: status and scan
set_io_pin_constraint -region top:* -pin_names \
    [get_ports {stat_data[*] stat_valid stat_ready scan_in[*] scan_out[*] scan_mode scan_en}]

set place_pins_args {}
foreach span $excluded {
    lappend place_pins_args -exclude $span
}
puts "Pin exclusions: $excluded"
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $place_pins_args]

