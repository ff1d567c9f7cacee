# Kalinite-DPD flow settings

export DESIGN_NAME = kalinite_dpd
export DESIGN_NICKNAME = kalinite_dpd
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(PLATFORM_DIR)/lef

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/kalinite_dpd_flow.sdc
export KALINITE_FLOW_SDC = $(SDC_FILE)

# Macros, with their typical-only views at both repair corners
export ADDITIONAL_LEFS = $(ASAP7_LEF_DIR)/fakeram7_256x32.lef \
                         $(ASAP7_LEF_DIR)/fakeram7_128x64.lef \
                         $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_LIB_DIR)/fakeram7_256x32.lib \
                         $(ASAP7_LIB_DIR)/fakeram7_128x64.lib \
                         $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis at the slow corner, mapped for delay by ABC without the stock adder map. The speed
# script keeps SLVT near 15% of cells; the area script maps for delay harder and passes 35%.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Repair corners, with the SRAMs' typical views in both
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Repair slew to 15% under the Liberty limit of 320 ps. Run r10 left the gain registers' fanout
# nets at 319 ps at SS, and sign-off's extraction gave them 342 ps at FF.
export SLEW_MARGIN = 15

# Floorplan, its width set by the south macro row and its height by 56% utilization after
# scan, tree and repair at the synthesized size
export DIE_AREA = 0 0 170 115
export CORE_AREA = 1.08 1.08 168.92 113.94
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Pins and placement. Every signal pin stands at release 1.1's place, read from the site figure,
# so that each release fits the same site: the IO placer follows the netlist, and the RTL mend of
# release 1.3 moved 188 of its pin shapes.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_place.tcl
export KALINITE_PIN_SITE = $(PROJECT_DIR)/flow/kalinite_dpd_release_1v1.site
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 16

# Routing layers, signals up to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree from LVT buffers, on M5 and above. The hooks take the SRAM clock pins off before
# the tree and join them to its leaves after, feed both clock muxes side by side from buffers
# at the clock ports, pad the clk_obs tree to the clk_dsp tree, and repair timing at both
# corners once the SDC has been read again.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The stock arguments, without the dummy loads that the builder takes from any threshold voltage
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -buf_list {$(CTS_BUF_LIST)}
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Global routing: keep pin-access layer M2 lighter, where the first routing run's markers were
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# Stage reports: with clk_scan selected ahead of the registers' reference pins, the metrics'
# reg-to-reg report_checks did not end at global route (run r06, over 5 minutes at six threads)
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
