# Kalinite-DPD 40 GS/s speed grade limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 60,000-cell estimate of the one-tap slice at the grade's clocks
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# IR analysis at the slow corner, with the stated macro power scaled to the grade's clock
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.22
macro_mw.fakeram7_128x64 = 2.22
macro_mw.fakeram7_256x32 = 1.11

# Crossings and asynchronous inputs
[timing]
max_delay_ns = 0.800

# Transmit clock, 1.25 GHz
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.024]

# Receive-side clock, 625 MHz
[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.010, 0.048]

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

# Port delays as at 1.125 GHz, because the routes to the slice's neighbours do not get faster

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

# Outline of the one-tap slice, 170 x 115 um, so that either grade fits the chip's site
[[goal]]
figure = "die_area_um2"
max = 19550
