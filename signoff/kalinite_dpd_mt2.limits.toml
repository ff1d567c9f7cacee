# Kalinite-DPD two-tap derivative limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 80,000-cell estimate at two memory taps
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# IR analysis at the slow corner, with the stated macro power
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.0

# Crossings and asynchronous inputs
[timing]
max_delay_ns = 0.8889

# Transmit clock, 1.125 GHz
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.02667]

# Receive-side clock, 562.5 MHz
[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.05333]

# Test clock, 100 MHz
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Samples in, west
[[timing.port]]
name = "samp_*"
modes = ["func"]
input_ns = [0.0, 0.360]

# DAC codes out, east
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.440]

# Loopback in, south
[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.900]

# Status port, north
[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan ports, north
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Sustained throughput, four DAC codes a cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Sample in to DAC out
[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline fixed at RTL freeze, 170 x 138.24 um (504 rows) for 56% utilization
[[goal]]
figure = "die_area_um2"
max = 23501
