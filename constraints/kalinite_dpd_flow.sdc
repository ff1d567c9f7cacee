# Kalinite-DPD flow constraints

# Leave scan_mode and scan_en free, so that placement and clock-tree repair see the functional
# and the shift paths in one session. Sign-off holds them per mode.
set scan_pins_free 1

# Read the functional constraints, by a path from the project's root, where make runs
source constraints/kalinite_dpd_func.sdc

# clk_scan, 100 MHz
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Keep clk_scan apart from the functional clocks, since the clock muxes pass one or the other
set_clock_groups -physically_exclusive -group [get_clocks clk_scan] -group [get_clocks {clk_dsp clk_obs}]

# Test controls, north
set_input_delay -max 400 {*}[at_mean_arrival clk_scan] [get_ports {scan_mode scan_en}]
set_input_delay -min 0 {*}[at_mean_arrival clk_scan] [get_ports {scan_mode scan_en}]

source constraints/kalinite_dpd_scan.sdc
