# Kalinite-DPD functional mode

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk_dsp, 1.125 GHz
create_clock -name clk_dsp -period 888.9 [get_ports clk_dsp]
set_clock_uncertainty -setup 26.67 [get_clocks clk_dsp]
set_clock_uncertainty -hold 10 [get_clocks clk_dsp]

# clk_obs, 562.5 MHz
create_clock -name clk_obs -period 1777.8 [get_ports clk_obs]
set_clock_uncertainty -setup 53.33 [get_clocks clk_obs]
set_clock_uncertainty -hold 10 [get_clocks clk_obs]

# Hold the clock mux selects and the shift enable at their functional value. The flow SDC sets
# scan_pins_free first, so that repair also sees the shift paths.
if {![info exists scan_pins_free] || !$scan_pins_free} {
    # Hold clk_scan low, since the tester stops it in functional mode
    set_case_analysis 0 [get_ports clk_scan]
    # Select clk_dsp and clk_obs at both clock muxes
    set_case_analysis 0 [get_ports scan_mode]
    # Capture functional data at every scan flop
    set_case_analysis 0 [get_ports scan_en]
}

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

set dsp_arrival [at_mean_arrival clk_dsp]
set obs_arrival [at_mean_arrival clk_obs]

# Sample input, west
set_input_delay -max 360 {*}$dsp_arrival [get_ports {samp_data[*] samp_type}]
set_input_delay -min 0 {*}$dsp_arrival [get_ports {samp_data[*] samp_type}]

# DAC codes, east
set_output_delay -max 440 {*}$dsp_arrival [get_ports {dac_code[*]}]
set_output_delay -min 0 {*}$dsp_arrival [get_ports {dac_code[*]}]

# Status port, north
set_input_delay -max 400 {*}$dsp_arrival [get_ports stat_ready]
set_input_delay -min 0 {*}$dsp_arrival [get_ports stat_ready]
set_output_delay -max 400 {*}$dsp_arrival [get_ports {stat_data[*] stat_valid}]
set_output_delay -min 0 {*}$dsp_arrival [get_ports {stat_data[*] stat_valid}]

# Loopback input, south
set_input_delay -max 900 {*}$obs_arrival [get_ports {obs_data[*]}]
set_input_delay -min 0 {*}$obs_arrival [get_ports {obs_data[*]}]

# Resets, asserted asynchronously at the ports
set_input_delay 0 {*}$dsp_arrival [get_ports rst_dsp_n]
set_input_delay 0 {*}$obs_arrival [get_ports rst_obs_n]
# Bound the clk_dsp reset to one clk_dsp period into its reset_sync
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_dsp_n]
# Check no removal on the clk_dsp reset, which reset_sync releases synchronously
set_false_path -hold -from [get_ports rst_dsp_n]
# Bound the clk_obs reset to one clk_dsp period into its reset_sync
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_obs_n]
# Check no removal on the clk_obs reset, which reset_sync releases synchronously
set_false_path -hold -from [get_ports rst_obs_n]

# Crossings between clk_dsp and clk_obs, through sync_2ff and held data
# Bound clk_dsp to clk_obs paths to one clk_dsp period, since the two clocks are asynchronous
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_obs]
# Drop the hold check from clk_dsp to clk_obs, whose edges have no fixed phase
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_obs]
# Bound clk_obs to clk_dsp paths to one clk_dsp period, since the two clocks are asynchronous
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_dsp]
# Drop the hold check from clk_obs to clk_dsp, whose edges have no fixed phase
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_dsp]
