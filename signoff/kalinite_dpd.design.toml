# Kalinite-DPD sign-off settings shared by the base and ECO configurations

design = "design.json"
patience = 4

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kalinite_dpd_func.sdc", "constraints/kalinite_dpd_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalinite_dpd_shift.sdc", "constraints/kalinite_dpd_scan.sdc"]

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
