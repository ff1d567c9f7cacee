# Kalinite-DPD scan ports

# Chain inputs and outputs, north. They have a budget in shift mode alone, so in functional mode,
# where they are idle, a bound of one clk_dsp period stands in, as for the resets.
if {[llength [get_clocks -quiet clk_scan]]} {
    set chain_arrival [at_mean_arrival clk_scan]
    set_input_delay -max 400 {*}$chain_arrival [get_ports {scan_in[*]}]
    set_input_delay -min 0 {*}$chain_arrival [get_ports {scan_in[*]}]
    set_output_delay -max 400 {*}$chain_arrival [get_ports {scan_out[*]}]
    set_output_delay -min 0 {*}$chain_arrival [get_ports {scan_out[*]}]
} else {
    set chain_arrival [at_mean_arrival clk_dsp]
    set_input_delay 0 {*}$chain_arrival [get_ports {scan_in[*]}]
    set_output_delay 0 {*}$chain_arrival [get_ports {scan_out[*]}]
    # Bound the idle chain inputs to one clk_dsp period
    set_max_delay 888.9 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # Check no hold on the idle chain inputs, which the tester holds in functional mode
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # Bound the idle chain outputs to one clk_dsp period
    set_max_delay 888.9 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # Check no hold on the idle chain outputs, which the tester ignores in functional mode
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
