# Kalinite-DPD scan shift mode

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk_scan, 100 MHz, down both clock trees
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Select clk_scan at both clock muxes
set_case_analysis 1 [get_ports scan_mode]
# Shift through the scan inputs of every scan flop
set_case_analysis 1 [get_ports scan_en]

# Hold clk_dsp and clk_obs low, since the tester stops them in shift mode
set_case_analysis 0 [get_ports {clk_dsp clk_obs}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAMs to 10%, since their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

set scan_arrival [at_mean_arrival clk_scan]

# Functional ports, north, east, south and west. They have no budget in shift mode, where the
# tester holds the inputs and ignores the outputs, so a bound of one clk_dsp period stands in.
set functional_inputs [get_ports {samp_data[*] samp_type obs_data[*] stat_ready}]
set functional_outputs [get_ports {dac_code[*] stat_data[*] stat_valid}]
set_input_delay 0 {*}$scan_arrival $functional_inputs
set_output_delay 0 {*}$scan_arrival $functional_outputs
# Bound the held functional inputs to one clk_dsp period
set_max_delay 888.9 -ignore_clock_latency -from $functional_inputs
# Check no hold on the held functional inputs
set_false_path -hold -from $functional_inputs
# Bound the ignored functional outputs to one clk_dsp period
set_max_delay 888.9 -ignore_clock_latency -to $functional_outputs
# Check no hold on the ignored functional outputs
set_false_path -hold -to $functional_outputs

# Resets, asserted asynchronously at the ports
set_input_delay 0 {*}$scan_arrival [get_ports {rst_dsp_n rst_obs_n}]
# Bound both resets to one clk_dsp period into their reset_sync
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_obs_n}]
# Check no removal on the resets, which reset_sync releases synchronously
set_false_path -hold -from [get_ports {rst_dsp_n rst_obs_n}]
