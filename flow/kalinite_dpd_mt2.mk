# Kalinite-DPD two-tap derivative flow settings: the one-tap slice's settings and hooks, with what
# differs for the derivative set here. The hooks read the KALINITE_* variables below, whose
# defaults keep the one-tap slice's behaviour.

MT2_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources: the shared units and the derivative's top, which builds them at MEMORY_TAPS = 2
export VERILOG_FILES = $(sort $(wildcard $(MT2_PROJECT_DIR)/rtl/*.sv)) $(MT2_PROJECT_DIR)/rtl/mt2/kalinite_dpd_mt2.sv

include $(MT2_PROJECT_DIR)/flow/config.mk

export DESIGN_NAME = kalinite_dpd_mt2
export DESIGN_NICKNAME = kalinite_dpd_mt2

# Floorplan: the 170 um width that the south macro row sets, with the extra area in height. Run
# m01 placed 9,448 um2 of cells and taps on a 170 x 145 um trial outline (51.6%); the one-tap slice
# grew by 5.6% from placement to its routed database, so 512 rows give about 56% when routed.
export DIE_AREA = 0 0 170 140.4
export CORE_AREA = 1.08 1.08 168.92 139.32

# Clock tree: leaf clusters at most 30 um across, in place of a clock buffer per register far
# from its leaf after the tree
export KALINITE_FAR_CLOCK_BUFFERS = 0
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets \
                  -dont_use_dummy_load -buf_list {$(CTS_BUF_LIST)}
