# Kalinite-DPD 40 GS/s speed grade flow settings: the one-tap slice's settings and hooks at the
# grade's clocks, with what differs for the grade set here. The hooks read the KALINITE_* variables
# below, whose defaults keep the one-tap slice's behaviour.

G40_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
G40_CLOCKS := $(G40_PROJECT_DIR)/constraints/kalinite_dpd_40g.clocks

# Sources: the one-tap slice's units and the grade's generated top, which builds the packet
# filter with the late stat_ready select
export VERILOG_FILES = $(filter-out $(G40_PROJECT_DIR)/rtl/kalinite_dpd.sv,$(sort $(wildcard $(G40_PROJECT_DIR)/rtl/*.sv))) \
	$(G40_PROJECT_DIR)/rtl/g40/kalinite_dpd.sv

include $(G40_PROJECT_DIR)/flow/config.mk

# The top module is the one-tap slice's; results and logs go under the grade's name
export DESIGN_NAME = kalinite_dpd
export DESIGN_NICKNAME = kalinite_dpd_40g

# Constraints: the grade's flow SDC, which scripts/write_grade_sdc.py writes from the one-tap
# slice's with the clocks of constraints/kalinite_dpd_40g.clocks
export SDC_FILE = $(G40_PROJECT_DIR)/constraints/kalinite_dpd_40g_flow.sdc
export KALINITE_FLOW_SDC = $(SDC_FILE)

# Pins at release 1.1's places, so that the chip takes either grade in the same site. The IO
# placer puts a bus's bits in the order that the placement asks for, which differs from grade to
# grade (run g01b placed 187 of the 210 signal pins elsewhere).
export KALINITE_PIN_SITE = $(G40_PROJECT_DIR)/flow/kalinite_dpd_release_1v1.site

# Synthesis at the grade's clk_dsp period, from the same clocks file
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 $(G40_PROJECT_DIR)/scripts/write_grade_sdc.py \
	--clocks $(G40_CLOCKS) --print-period clk_dsp)

# Post-route repair, by mode with sign-off's constraints, as for the two-tap derivative
export KALINITE_ECO_MODE_SDC = func {constraints/kalinite_dpd_40g_func.sdc constraints/kalinite_dpd_40g_scan.sdc} \
                               shift {constraints/kalinite_dpd_40g_shift.sdc constraints/kalinite_dpd_40g_scan.sdc}
export KALINITE_ECO_ROUTE_CLEAR_SITES = 4
export KALINITE_ECO_ROUTE_CLOCK_NDR = 0

# Timing repair after the tree and at global route: aim 30 ps over the setup requirement, since
# placement left the shaper and polynomial stages within 5 ps at the grade's period with ideal
# clocks (run g01), and the tree's OCV and routed parasitics take more than that
export SETUP_SLACK_MARGIN = 30
