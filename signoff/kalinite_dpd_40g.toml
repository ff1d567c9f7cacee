# Kalinite-DPD 40 GS/s speed grade sign-off configuration: the one-tap slice at MEMORY_TAPS = 1
# at the grade's clocks. Macros, scan, crossings, coverage exclusions and recoded registers are the
# one-tap slice's; the design file, the mode SDCs (written from the one-tap slice's with the
# grade's clocks by scripts/write_grade_sdc.py), the flow's results and the limits are the grade's.

include = ["signoff/kalinite_dpd_40g.limits.toml"]
name = "kalinite_dpd_40g-$variant"
design = "designs/kalinite_dpd_40g.json"
patience = 4

# The database that layout checks read: the routed flow's (base) or the post-route repair's
# (-D variant=eco); -D stage=3_place judges the placed one while working
[vars]
stage = "6_final"
variant = "base"

[files]
synth = "build/kalinite_dpd_40g/results/asap7/kalinite_dpd_40g/base/1_2_yosys.v"
odb = "build/kalinite_dpd_40g/results/asap7/kalinite_dpd_40g/$variant/$stage.odb"
gds = "build/kalinite_dpd_40g/results/asap7/kalinite_dpd_40g/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kalinite_dpd_40g_func.sdc", "constraints/kalinite_dpd_40g_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalinite_dpd_40g_shift.sdc", "constraints/kalinite_dpd_40g_scan.sdc"]

# SRAM macros, typical-only views from the kit, models of our own
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

# Scan chains stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after global placement"

# Lock-up latches between the clk_obs and clk_dsp parts of a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lock-up latch follows the last clk_obs flop of each chain, so a shift hop between the two clock trees holds"

# Crossings between clk_dsp and clk_obs, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
modes = ["func"]
reason = "the clk_dsp reset is asserted asynchronously at its port and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_obs_n"]
modes = ["func"]
reason = "the clk_obs reset is asserted asynchronously at its port and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_capture.dsp_running_q", "u_capture.obs_running_q"]
modes = ["func"]
reason = "each domain's reset state is synchronized into the other through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.cap_req_q", "u_capture.cap_ack_q", "u_capture.sync_req_q", "u_capture.sync_ack_q"]
reason = "capture and counter-synchronization request and acknowledge levels through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_capture.cap_x_q"]
reason = "the loopback start count T + DELAY is held stable while the capture request is high"

[[crossing]]
scheme = "qualified"
from = ["u_capture.sync_value_q"]
reason = "the counter value V is held stable while the synchronization request is high"

# Code that no input reaches at MEMORY_TAPS = 1
[[coverage.exclude]]
module = "predistorter"
text = ["if (total[21:19] != {3{total[21]}})"]
reason = "at MEMORY_TAPS = 1 the stage-13 tap sum is one sign-extended 20-bit product, so bits 21 to 19 always agree and the condition is constant"

# Register arrays that synthesis recodes
[[retimed]]
registers = ["u_packet_filter.queue*", "u_learner.fetch_dest*"]
reason = "synthesis reads the reply queue and the learner's fetch_dest pipeline as memories, merges their write ports into wide words and maps them to registers with other bit names (queue[1][0] is not the RTL's queue[1][0])"

# Hand-off margins of releases 1.1 and 1.2 at the grade's clocks: hold at TT and FF +10 ps in
# both modes, setup at SS +20 ps in func, for flat timing at the chip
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

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

# Insertion delay of the requirements' clock tree target
[[goal]]
figure = "clock_latency_ns"
max = 0.350
