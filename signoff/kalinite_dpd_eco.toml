# Kalinite-DPD timing ECO sign-off configuration

include = ["signoff/kalinite_dpd.limits.toml", "signoff/kalinite_dpd.design.toml"]
name = "kalinite_dpd-eco"

[files]
synth = "build/kalinite_dpd/results/asap7/kalinite_dpd/base/1_2_yosys.v"
odb = "build/kalinite_dpd/results/asap7/kalinite_dpd/eco/6_final.odb"
gds = "build/kalinite_dpd/results/asap7/kalinite_dpd/eco/6_final.gds"

# The ECO only sizes cells, swaps their threshold voltage, adds hold buffers and moves buffers of
# one net onto another
[frozen]
start = "build/kalinite_dpd/results/asap7/kalinite_dpd/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# Hold at TT and FF, +10 ps in both modes, for flat timing at the chip
[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Setup at SS, +20 ps in func and no worse than release 1.0 in shift
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.2031

# Clock tree and outline targets of the requirements
[[goal]]
figure = "clock_skew_ns"
max = 0.080

[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "die_width_um"
max = 170

[[goal]]
figure = "die_height_um"
max = 115
