# Kalinite-DPD two-tap derivative flow settings: the one-tap slice's settings and hooks, with what
# differs for the derivative set here. The hooks read the KALINITE_* variables below, whose
# defaults keep the one-tap slice's behaviour.

MT2_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources: the shared units and the derivative's top, which builds them at MEMORY_TAPS = 2
export VERILOG_FILES = $(sort $(wildcard $(MT2_PROJECT_DIR)/rtl/*.sv)) $(MT2_PROJECT_DIR)/rtl/mt2/kalinite_dpd_mt2.sv

include $(MT2_PROJECT_DIR)/flow/config.mk

# The derivative has an outline of its own, so the IO placer places its pins
export KALINITE_PIN_SITE =

export DESIGN_NAME = kalinite_dpd_mt2
export DESIGN_NICKNAME = kalinite_dpd_mt2

# Floorplan: the 170 um width that the south macro row sets, with the extra area in height. Run
# m02 routed and repaired the derivative on 512 rows (170 x 140.4 um), where the project's check
# measured 55.2% of the core in cells, taps and macros; the same area on 504 rows is 56.0%, the
# specification's figure at freeze, which gives a 170 x 138.24 um die.
export DIE_AREA = 0 0 170 138.24
export CORE_AREA = 1.08 1.08 168.92 137.16

# Clock tree: leaf clusters at most 30 um across, in place of a clock buffer per register far
# from its leaf after the tree
export KALINITE_FAR_CLOCK_BUFFERS = 0
export KALINITE_REGISTERS_TO_NEAREST_LEAF = 1
export KALINITE_LOCKUP_CLOCK_AHEAD = 1
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets \
                  -dont_use_dummy_load -buf_list {$(CTS_BUF_LIST)}

# Post-route repair
# Time each mode with sign-off's own constraints, func first, as listed here
export KALINITE_ECO_MODE_SDC = func {constraints/kalinite_dpd_func.sdc constraints/kalinite_dpd_scan.sdc} \
                               shift {constraints/kalinite_dpd_shift.sdc constraints/kalinite_dpd_scan.sdc}
# Route again every net with a pin within 4 sites of a placed cell, or wired over one
export KALINITE_ECO_ROUTE_CLEAR_SITES = 4
# Route with the clock tree's non-default rules set aside
export KALINITE_ECO_ROUTE_CLOCK_NDR = 0
