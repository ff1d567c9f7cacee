# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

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

# West: samples, clk_dsp and its reset
set_io_pin_constraint -region left:* -pin_names [get_ports {samp_data[*] samp_type clk_dsp rst_dsp_n}]

# East: DAC codes
set_io_pin_constraint -region right:* -pin_names [get_ports {dac_code[*]}]

# South: loopback data, clk_obs and its reset
set_io_pin_constraint -region bottom:* -pin_names [get_ports {obs_data[*] clk_obs rst_obs_n}]

# North: status and scan
set_io_pin_constraint -region top:* -pin_names \
    [get_ports {stat_data[*] stat_valid stat_ready scan_in[*] scan_out[*] clk_scan scan_mode scan_en}]

set place_pins_args {}
foreach span $excluded {
    lappend place_pins_args -exclude $span
}
puts "Pin exclusions: $excluded"
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $place_pins_args]
