# Kalinite-DPD build

FLOW_HOME ?= /opt/orfs/flow
# PRODUCT selects the released one-tap slice (the default), the two-tap derivative
# kalinite_dpd_mt2 or the 40 GS/s speed grade kalinite_dpd_40g, whose own flow configurations
# set what differs
PRODUCT ?= kalinite_dpd
# Constraint files: PREFIX_func.sdc, PREFIX_shift.sdc, PREFIX_scan.sdc and PREFIX_flow.sdc
SDC_PREFIX := constraints/kalinite_dpd
ifeq ($(PRODUCT),kalinite_dpd)
DESIGN_CONFIG := $(CURDIR)/flow/config.mk
else ifeq ($(PRODUCT),kalinite_dpd_mt2)
DESIGN_CONFIG := $(CURDIR)/flow/kalinite_dpd_mt2.mk
DESIGN_JSON := designs/kalinite_dpd_mt2.json
CHECKS_DIR ?= build/checks_mt2
REPORTS_DIR ?= build/reports_mt2
ECO_SIGNOFF_DIR ?= $(CURDIR)/build/signoff/kalinite_dpd_mt2-base
PICTURE_PNG ?= doc/images/routed_mt2.png
VIEWS_DESIGN := kalinite_dpd_mt2
VIEWS_DIR ?= build/views_mt2
VIEWS_CHECK_DIR ?= build/views_check_mt2
VIEWS_SIGNOFF_DIR ?= build/signoff/kalinite_dpd_mt2-$(FLOW_VARIANT)
REPORT_SIGNOFF ?= build/signoff/kalinite_dpd_mt2-$(FLOW_VARIANT)
SETUP_GROUPS_SPEF ?= build/signoff/kalinite_dpd_mt2-$(FLOW_VARIANT)/parasitics/SS.spef
SETUP_GROUPS_DIR ?= build/setup_groups_mt2
HOLD_REPORT ?= runs/hold_report_mt2.rst
else ifeq ($(PRODUCT),kalinite_dpd_40g)
DESIGN_CONFIG := $(CURDIR)/flow/kalinite_dpd_40g.mk
DESIGN_JSON := designs/kalinite_dpd_40g.json
SDC_PREFIX := constraints/kalinite_dpd_40g
CHECKS_DIR ?= build/checks_40g
REPORTS_DIR ?= build/reports_40g
ECO_SIGNOFF_DIR ?= $(CURDIR)/build/signoff/kalinite_dpd_40g-base
PICTURE_PNG ?= doc/images/routed_40g.png
# The grade's top module is kalinite_dpd, so that the chip takes either grade, and its views
# carry that name; they are kept apart from the one-tap slice's by their folder
VIEWS_DESIGN := kalinite_dpd
VIEWS_DIR ?= build/views_40g
VIEWS_CHECK_DIR ?= build/views_check_40g
VIEWS_SIGNOFF_DIR ?= build/signoff/kalinite_dpd_40g-$(FLOW_VARIANT)
REPORT_SIGNOFF ?= build/signoff/kalinite_dpd_40g-$(FLOW_VARIANT)
SETUP_GROUPS_SPEF ?= build/signoff/kalinite_dpd_40g-$(FLOW_VARIANT)/parasitics/SS.spef
SETUP_GROUPS_DIR ?= build/setup_groups_40g
HOLD_REPORT ?= runs/hold_report_40g.rst
else
$(error PRODUCT is kalinite_dpd, kalinite_dpd_mt2 or kalinite_dpd_40g, not $(PRODUCT))
endif
WORK_HOME ?= $(CURDIR)/build/$(PRODUCT)
FLOW_VARIANT ?= base
NUM_CORES := 8
# Jobs of each function sign-off (signoff run -j)
SIGNOFF_JOBS ?= 6
# The scripts that read the mode constraints take their file names from here
export KALINITE_SDC_PREFIX := $(SDC_PREFIX)

# The platform resets DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

RESULTS := $(WORK_HOME)/results/asap7/$(PRODUCT)/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/$(PRODUCT)/$(FLOW_VARIANT)
OPENROAD := openroad -exit -no_splash -threads $(NUM_CORES)

.PHONY: synth floorplan place cts route final gds check-floorplan check-floorplan-selftest check-place timing-place ci-place clean

# Flow stages
synth:
	$(ORFS) synth
floorplan:
	$(ORFS) floorplan
place:
	$(ORFS) place
cts:
	$(ORFS) cts
route:
	$(ORFS) route
final:
	$(ORFS) finish
gds:
	$(ORFS) gds

# Floorplan and scan targets on the placed database
check-floorplan:
	DESIGN_ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one macro rotated, which must fail
check-floorplan-selftest:
	DESIGN_ODB=$(RESULTS)/3_place.odb PERTURB=rotate_macro $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_selftest.log 2>&1; status=$$?; \
		grep -E "FAIL" $(LOGS)/check_floorplan_selftest.log; \
		if [ $$status -ne 0 ] && grep -q "FAIL .* is R180" $(LOGS)/check_floorplan_selftest.log; then \
			echo "selftest: the rotated macro was caught"; \
		else echo "selftest: the rotated macro was not caught"; exit 1; fi

# Outline, pin shapes and macro places against release 1.1's, which the speed grade keeps so that
# the chip takes either grade in the same site. The figure is written once from the one-tap base
# database, whose MD5 sum is release 1.0's; release 1.1's ECO moves no pin and no macro.
SITE_FIGURE := flow/kalinite_dpd_release_1v1.site
SITE_ODB ?= $(RESULTS)/3_place.odb
SITE_BASE_ODB ?= build/kalinite_dpd/results/asap7/kalinite_dpd/base/6_final.odb
SITE_BASE_MD5 := 9ce058ffe91c659c3f22ebce7deab9cc
.PHONY: site-figure site-check site-check-selftest
site-figure:
	@test "$$(md5sum < $(SITE_BASE_ODB) | cut -d' ' -f1)" = $(SITE_BASE_MD5) || \
		{ echo "FAIL site-figure: $(SITE_BASE_ODB) is not release 1.0's base database"; exit 1; }
	DESIGN_ODB=$(SITE_BASE_ODB) SITE_FIGURE=$(SITE_FIGURE) SITE_WRITE=1 \
		SITE_SOURCE="the one-tap base 6_final.odb with MD5 sum $(SITE_BASE_MD5), release 1.0's database" \
		openroad -exit -no_splash -threads 1 scripts/check_site.tcl

site-check:
	@mkdir -p $(LOGS)
	DESIGN_ODB=$(SITE_ODB) SITE_FIGURE=$(SITE_FIGURE) openroad -exit -no_splash -threads 1 \
		scripts/check_site.tcl > $(LOGS)/check_site.log 2>&1; status=$$?; \
		grep -E "^(Read|  FAIL|PASS|FAIL)" $(LOGS)/check_site.log | head -20; exit $$status

# The same check with one pin moved by a track and with one macro moved by 1 um, which must fail
site-check-selftest:
	@mkdir -p $(LOGS)
	@for fault in pin macro; do \
		DESIGN_ODB=$(SITE_ODB) SITE_FIGURE=$(SITE_FIGURE) SITE_FAULT=$$fault openroad -exit -no_splash -threads 1 \
			scripts/check_site.tcl > $(LOGS)/check_site_$$fault.log 2>&1; status=$$?; \
		grep -E "^(Perturbed|  FAIL|FAIL)" $(LOGS)/check_site_$$fault.log | head -4; \
		if [ $$status -ne 0 ] && grep -q "^FAIL site: 2 lines differ" $(LOGS)/check_site_$$fault.log; then \
			echo "site-check-selftest: the moved $$fault was caught"; \
		else echo "site-check-selftest: the moved $$fault was not caught"; exit 1; fi; \
	done

# Timing constraints, macros and supplies on the placed database, in each mode and in the flow's.
# Each mode is a target of its own, so that CI can run the three side by side.
CHECK_PLACE_MODES := check-place-func check-place-shift check-place-flow
.PHONY: $(CHECK_PLACE_MODES)
check-place: $(CHECK_PLACE_MODES)

$(CHECK_PLACE_MODES): check-place-%:
	@mode=$*; \
		case $$mode in \
			func) sdc="$(SDC_PREFIX)_func.sdc $(SDC_PREFIX)_scan.sdc" ;; \
			shift) sdc="$(SDC_PREFIX)_shift.sdc $(SDC_PREFIX)_scan.sdc" ;; \
			flow) sdc="$(SDC_PREFIX)_flow.sdc" ;; \
		esac; \
		log=$(LOGS)/check_place_$$mode.log; \
		FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(RESULTS)/3_place.odb CHECK_MODE=$$mode CHECK_SDC="$$sdc" \
			$(OPENROAD) -log $$log scripts/check_place.tcl > /dev/null; \
		status=$$?; \
		grep -E "^(Check|  ok|  FAIL|PASS|FAIL|Warning)" $$log; \
		if grep -E "\[WARNING STA-[0-9]+\].*(not found|matches nothing)" $$log; then \
			echo "FAIL: a constraint matches nothing in $$mode"; exit 1; fi; \
		if [ $$status -ne 0 ]; then exit 1; fi

# Worst slack of each clock at SS on the placed database, in func mode
timing-place:
	FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(RESULTS)/3_place.odb TIMING_CORNER=SS CHECK_MODE=func \
		CHECK_SDC="$(SDC_PREFIX)_func.sdc $(SDC_PREFIX)_scan.sdc" \
		$(OPENROAD) -log $(LOGS)/timing_place_func_ss.log scripts/report_place_timing.tcl

# CI placement run: the flow through placement, then the placement checks side by side
PLACE_CHECKS := $(CHECK_PLACE_MODES) check-floorplan check-floorplan-selftest
ci-place: place
	$(MAKE) -O -j5 $(PLACE_CHECKS)

clean:
	rm -rf $(WORK_HOME)/*/asap7/$(PRODUCT)/$(FLOW_VARIANT)

# Model, cases and bench
.PHONY: model cases-check bench mutants function early ci ci-function ci-layout ci-mt2-function ci-mt2-layout \
	ci-g40-function ci-g40-layout ci-functions ci-layout-netlist ci-layout-place

model:
	python3 -m pytest -q model/test_model.py
	python3 model/closed_loop.py

# Regenerate the vector cases and compare them with the committed ones
cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases
	@echo "cases-check: committed cases equal the model's"

bench:
	signoff run signoff/kalinite_dpd.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/kalinite_dpd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Cross-domain latencies of the capture unit over 16 clk_obs phases, in clk_dsp edges: figures
# for the bounds in the specification, section Capture and alignment (no metastability modelled)
CDC_BOUNDS_DIR = build/cdc_bounds
CDC_BOUNDS_PHASES = 0.3 1.7 2.9 4.1 5.6 6.3 7.8 9.2 10.4 11.9 13.1 14.6 15.3 16.8 17.7 19.4
.PHONY: cdc-bounds
cdc-bounds:
	rm -rf $(CDC_BOUNDS_DIR)
	mkdir -p $(CDC_BOUNDS_DIR)
	iverilog -g2012 -o $(CDC_BOUNDS_DIR)/sim tests/cdc_bounds/capture_bounds_tb.sv tests/cdc_bounds/cells.sv \
		rtl/capture.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/capture_ram_128x64.sv \
		rtl/loopback_ram_128x64.sv tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv \
		> $(CDC_BOUNDS_DIR)/build.log 2>&1 || { cat $(CDC_BOUNDS_DIR)/build.log; exit 1; }
	@for ph in $(CDC_BOUNDS_PHASES); do \
		vvp -n $(CDC_BOUNDS_DIR)/sim +ph=$$ph > $(CDC_BOUNDS_DIR)/ph_$$ph.log 2>&1 || { cat $(CDC_BOUNDS_DIR)/ph_$$ph.log; exit 1; }; \
		grep "^CDC-BOUNDS ph=" $(CDC_BOUNDS_DIR)/ph_$$ph.log || { echo "cdc-bounds: no figures at phase $$ph"; exit 1; }; \
	done

# Proof that no shadow FIR word is written on the edge after a swap issue, which lets the bank
# register its taps one cycle ahead of the strobe
.PHONY: formal formal-selftest
formal:
	rm -rf build/formal/swap_taps
	mkdir -p build/formal
	sby -f -d build/formal/swap_taps formal/swap_taps.sby > build/formal/swap_taps.log 2>&1; status=$$?; \
		tail -3 build/formal/swap_taps.log; exit $$status

# The same proof on a copy of the sequencer that issues a swap during a load, which must fail
formal-selftest:
	rm -rf build/formal/selftest
	mkdir -p build/formal/selftest
	sed 's/assign swap_issue = swap_wait_1 && !load_act &&/assign swap_issue = swap_wait_1 \&\&/' rtl/coef_store.sv \
		> build/formal/selftest/coef_store.sv
	@grep -q "assign swap_issue = swap_wait_1 && !(load_wait_1" build/formal/selftest/coef_store.sv || \
		{ echo "formal-selftest: the sequencer copy was not changed"; exit 1; }
	sed 's|^rtl/coef_store.sv|build/formal/selftest/coef_store.sv|' formal/swap_taps.sby > build/formal/selftest/swap_taps.sby
	sby -f -d build/formal/selftest/run build/formal/selftest/swap_taps.sby > build/formal/selftest/swap_taps.log 2>&1; \
		status=$$?; tail -3 build/formal/selftest/swap_taps.log; \
		if [ $$status -ne 0 ] && grep -q "failed assertion swap_taps_check" build/formal/selftest/swap_taps.log; then \
			echo "formal-selftest: the swap during a load was caught"; \
		else echo "formal-selftest: the swap during a load was not caught"; exit 1; fi

# Constraints and taps on the placed database
early:
	signoff run signoff/$(PRODUCT).toml --early $(RESULTS)/3_place.odb

# Continuous integration: the function checks, with the four-state run, beside the flow through
# placement. Each half runs its steps in order, and the checks on one result side by side; the
# halves run side by side.
ci-function:
	$(MAKE) model
	$(MAKE) cases-check
	$(MAKE) check-four-state check-four-state-selftest
	$(MAKE) formal formal-selftest
	$(MAKE) function

# The one-tap netlist is compared with release 1.3's and run through a scan exit beside placement,
# and the placed database's checks run side by side
ci-layout:
	$(MAKE) synth
	$(MAKE) -j2 ci-layout-place ci-layout-netlist

ci-layout-netlist:
	$(MAKE) -O -j2 netlist-check netlist-check-selftest
	$(MAKE) -O -j2 check-scan-exit check-scan-exit-selftest

ci-layout-place:
	$(MAKE) place
	$(MAKE) -O -j7 $(PLACE_CHECKS) site-check early

# The two-tap derivative's halves: its generated top, cases, four-state run and function sign-off,
# and its flow through placement with the same checks
ci-mt2-function:
	$(MAKE) mt2-top-check mt2-top-check-selftest
	$(MAKE) mt2-cases-check mt2-bench-check
	$(MAKE) PRODUCT=kalinite_dpd_mt2 check-four-state
	$(MAKE) mt2-function

ci-mt2-layout:
	$(MAKE) PRODUCT=kalinite_dpd_mt2 place
	$(MAKE) PRODUCT=kalinite_dpd_mt2 -O -j6 $(PLACE_CHECKS) early

# The speed grade's halves: its constraints, generated top and proof of the late stat_ready
# select, four-state run and function sign-off, and its flow through placement with the same
# checks, the site check against release 1.1 and `signoff --early`
ci-g40-function:
	$(MAKE) g40-sdc-check g40-sdc-check-selftest
	$(MAKE) g40-top-check g40-top-check-selftest
	$(MAKE) g40-equiv g40-equiv-selftest
	$(MAKE) PRODUCT=kalinite_dpd_40g check-four-state
	$(MAKE) g40-function

ci-g40-layout:
	$(MAKE) PRODUCT=kalinite_dpd_40g place
	$(MAKE) PRODUCT=kalinite_dpd_40g -O -j8 $(PLACE_CHECKS) site-check site-check-selftest early

# The three layout halves set CI's time, the derivative's the longest, so it is named first. Their
# syntheses are single-threaded and slow down when the machine is oversubscribed, so the function
# halves run at a lower priority and with CI_SIGNOFF_JOBS jobs each, which keeps CI's jobs within
# the machine's cores while the syntheses run.
CI_SIGNOFF_JOBS ?= 3
ci:
	$(MAKE) -j4 ci-mt2-layout ci-layout ci-g40-layout ci-functions

ci-functions:
	nice -n 10 $(MAKE) -j3 ci-function ci-mt2-function ci-g40-function SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)

# The speed grade's SDCs, written from the one-tap slice's with the clocks of its clocks file
G40_SDC := python3 scripts/write_grade_sdc.py --clocks constraints/kalinite_dpd_40g.clocks --grade kalinite_dpd_40g \
	--design designs/kalinite_dpd_40g.json
.PHONY: g40-sdc g40-sdc-check g40-sdc-check-selftest
g40-sdc:
	$(G40_SDC)

# Compare the committed SDCs and the design file's periods with the clocks file
g40-sdc-check:
	$(G40_SDC) --check

# The same comparison on a copy with the old clk_dsp uncertainty, and the generator on one-tap
# SDCs whose reset bound is not one clk_dsp period, both of which must fail
G40_SDC_SELFTEST := build/g40_sdc_selftest
g40-sdc-check-selftest:
	rm -rf $(G40_SDC_SELFTEST) && mkdir -p $(G40_SDC_SELFTEST)/committed $(G40_SDC_SELFTEST)/base/constraints
	cp constraints/kalinite_dpd_40g_*.sdc $(G40_SDC_SELFTEST)/committed/
	sed -i 's/-setup 24 \[get_clocks clk_dsp\]/-setup 26.67 [get_clocks clk_dsp]/' $(G40_SDC_SELFTEST)/committed/kalinite_dpd_40g_func.sdc
	@if cmp -s constraints/kalinite_dpd_40g_func.sdc $(G40_SDC_SELFTEST)/committed/kalinite_dpd_40g_func.sdc; then \
		echo "g40-sdc-check-selftest: the copy was not changed"; exit 1; fi
	@$(G40_SDC) --check --out $(G40_SDC_SELFTEST)/committed > $(G40_SDC_SELFTEST)/committed.log 2>&1; status=$$?; \
		cat $(G40_SDC_SELFTEST)/committed.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL .*kalinite_dpd_40g_func.sdc differs" $(G40_SDC_SELFTEST)/committed.log; then \
			echo "g40-sdc-check-selftest: the changed uncertainty was caught"; \
		else echo "g40-sdc-check-selftest: the changed uncertainty was not caught"; exit 1; fi
	cp constraints/kalinite_dpd_func.sdc constraints/kalinite_dpd_shift.sdc constraints/kalinite_dpd_scan.sdc \
		constraints/kalinite_dpd_flow.sdc $(G40_SDC_SELFTEST)/base/constraints/
	sed -i 's/^set_max_delay 888.9 -ignore_clock_latency -from \[get_ports rst_dsp_n\]/set_max_delay 900 -ignore_clock_latency -from [get_ports rst_dsp_n]/' \
		$(G40_SDC_SELFTEST)/base/constraints/kalinite_dpd_func.sdc
	@$(G40_SDC) --base-dir $(G40_SDC_SELFTEST)/base --out $(G40_SDC_SELFTEST) > $(G40_SDC_SELFTEST)/base.log 2>&1; status=$$?; \
		cat $(G40_SDC_SELFTEST)/base.log; \
		if [ $$status -ne 0 ] && grep -q "set_max_delay 900 is not one clk_dsp period" $(G40_SDC_SELFTEST)/base.log; then \
			echo "g40-sdc-check-selftest: the bound of another length was caught"; \
		else echo "g40-sdc-check-selftest: the bound of another length was not caught"; exit 1; fi

# The derivative's top, written from the one-tap top by its generator, must equal the committed one
.PHONY: mt2-top-check mt2-top-check-selftest
mt2-top-check:
	@mkdir -p build/mt2_top
	scripts/write_mt2_top.sh rtl/kalinite_dpd.sv > build/mt2_top/kalinite_dpd_mt2.sv
	@diff -u rtl/mt2/kalinite_dpd_mt2.sv build/mt2_top/kalinite_dpd_mt2.sv && \
		echo "mt2-top-check: rtl/mt2/kalinite_dpd_mt2.sv equals its generator's output"

# The same comparison against a top written from a one-tap top with a changed line, which must fail
mt2-top-check-selftest:
	@mkdir -p build/mt2_top
	sed 's/assign scan_out = 16.d0;/assign scan_out = 16'"'"'d1;/' rtl/kalinite_dpd.sv > build/mt2_top/changed.sv
	@scripts/write_mt2_top.sh build/mt2_top/changed.sv > build/mt2_top/changed_mt2.sv
	@if diff -q rtl/mt2/kalinite_dpd_mt2.sv build/mt2_top/changed_mt2.sv > /dev/null; then \
		echo "mt2-top-check-selftest: the changed top was not caught"; exit 1; \
	else echo "mt2-top-check-selftest: the changed top was caught"; fi

# Skew and insertion of both clock trees at SS and FF, in each mode, on the tree's database
.PHONY: clock-tree clock-tree-selftest
clock-tree:
	FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(RESULTS)/4_cts.odb openroad -exit -no_splash -threads 1 \
		scripts/report_clock_tree.tcl > $(LOGS)/clock_tree.log 2>&1; status=$$?; \
		cat $(LOGS)/clock_tree.log; exit $$status

# The same report against a 10 ps skew limit, which must fail
clock-tree-selftest:
	FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(RESULTS)/4_cts.odb SKEW_LIMIT_PS=10 openroad -exit -no_splash -threads 1 \
		scripts/report_clock_tree.tcl > $(LOGS)/clock_tree_selftest.log 2>&1; status=$$?; \
		grep -E "FAIL" $(LOGS)/clock_tree_selftest.log; \
		if [ $$status -ne 0 ] && grep -q "FAIL .*skew .* within 10 ps" $(LOGS)/clock_tree_selftest.log; then \
			echo "selftest: the tight skew limit was caught"; \
		else echo "selftest: the tight skew limit was not caught"; exit 1; fi

# Picture of the routed database for the README
PICTURE_PNG ?= doc/images/routed.png
.PHONY: picture
picture:
	DESIGN_ODB=$(RESULTS)/6_final.odb PICTURE=$(CURDIR)/$(PICTURE_PNG) PICTURE_ROUTING=1 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# Setup slack at SS in func by startpoint group, on the final database with sign-off's SS parasitics.
# With SETUP_GROUPS_SPEF empty, the parasitics are estimated from placement instead.
SETUP_GROUPS_SPEF ?= build/signoff/$(PRODUCT)/parasitics/SS.spef
SETUP_GROUPS_ODB ?= $(RESULTS)/6_final.odb
SETUP_GROUPS_DIR ?= build/setup_groups
.PHONY: setup-groups setup-groups-selftest
setup-groups:
	@mkdir -p $(SETUP_GROUPS_DIR)
	@cells="$$($(VIEWS_PRINT) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')"; \
	macros="$$($(VIEWS_PRINT) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	REPORT_ODB=$(SETUP_GROUPS_ODB) REPORT_SPEF="$(SETUP_GROUPS_SPEF)" REPORT_LIBERTY="$$cells $$macros" \
		REPORT_SDC="$(SDC_PREFIX)_func.sdc $(SDC_PREFIX)_scan.sdc $(SETUP_GROUPS_EXTRA_SDC)" FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash -threads 4 scripts/report_setup_groups.tcl > $(SETUP_GROUPS_DIR)/report.log 2>&1; \
		status=$$?; grep -v '^\[WARNING' $(SETUP_GROUPS_DIR)/report.log; exit $$status

# The setup report on two bad inputs, each of which must fail for its own reason: the input ports
# without a setup path, and a worst path from an inner pin, which starts in no group. The inner
# pin's input delay is 100 clk_dsp periods, so that its path is the worst whatever the clock latency.
SETUP_GROUPS_SELFTEST := $(SETUP_GROUPS_DIR)_selftest
setup-groups-selftest:
	@mkdir -p $(SETUP_GROUPS_SELFTEST)
	@echo 'set_false_path -setup -from [all_inputs -no_clocks]' > $(SETUP_GROUPS_SELFTEST)/no_port_paths.sdc
	@$(MAKE) --no-print-directory setup-groups SETUP_GROUPS_DIR=$(SETUP_GROUPS_SELFTEST)/no_port_paths \
		SETUP_GROUPS_EXTRA_SDC=$(SETUP_GROUPS_SELFTEST)/no_port_paths.sdc > $(SETUP_GROUPS_SELFTEST)/no_port_paths.log 2>&1; \
		status=$$?; grep '^FAIL' $(SETUP_GROUPS_SELFTEST)/no_port_paths.log; \
		if [ $$status -ne 0 ] && grep -Eq "^FAIL setup-groups: group (stat_ready|sample_ports|other_ports) has no constrained setup path" $(SETUP_GROUPS_SELFTEST)/no_port_paths.log; then \
			echo "setup-groups-selftest: the input ports without a setup path were caught"; \
		else echo "setup-groups-selftest: the input ports without a setup path were not caught"; exit 1; fi
	@echo 'set first [lindex [get_pins -of_objects [get_nets stat_ready] -filter "direction == input"] 0]' \
		> $(SETUP_GROUPS_SELFTEST)/inner_start.sdc
	@echo 'set_input_delay -max [expr {100 * [get_property [get_clocks clk_dsp] period]}] -clock clk_dsp [get_pins -of_objects [get_cells -of_objects $$first] -filter "direction == output"]' \
		>> $(SETUP_GROUPS_SELFTEST)/inner_start.sdc
	@$(MAKE) --no-print-directory setup-groups SETUP_GROUPS_DIR=$(SETUP_GROUPS_SELFTEST)/inner_start \
		SETUP_GROUPS_EXTRA_SDC=$(SETUP_GROUPS_SELFTEST)/inner_start.sdc > $(SETUP_GROUPS_SELFTEST)/inner_start.log 2>&1; \
		status=$$?; grep '^FAIL' $(SETUP_GROUPS_SELFTEST)/inner_start.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL setup-groups: the design's worst setup path starts at .*, which is in no group" $(SETUP_GROUPS_SELFTEST)/inner_start.log; then \
			echo "setup-groups-selftest: the worst path outside every group was caught"; \
		else echo "setup-groups-selftest: the worst path outside every group was not caught"; exit 1; fi

# Timing ECO on the routed database. It reads sign-off's extraction of the base database, so the
# base sign-off runs first, and writes the eco variant's filled database, which the flow's final
# report and GDS steps then take as their own.
ECO_RESULTS := $(WORK_HOME)/results/asap7/$(PRODUCT)/eco
ECO_BASE_RESULTS ?= $(WORK_HOME)/results/asap7/$(PRODUCT)/base
ECO_SIGNOFF_DIR ?= $(CURDIR)/build/signoff/$(PRODUCT)
.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	ECO_BASE_RESULTS=$(ECO_BASE_RESULTS) ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=30 \
		$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) eco-route

# The short and spacing markers that the ECO's or repair's router reports, each looked up in the
# final database (figures only, no verdict)
.PHONY: trace-router-markers
trace-router-markers:
	openroad -python -exit -no_splash scripts/trace_router_markers.py --odb $(ECO_RESULTS)/6_final.odb \
		--drc-report $(WORK_HOME)/reports/asap7/$(PRODUCT)/eco/6_0_eco_drc.rpt

# The ECO's detailed routing, fill and supply connection, from its saved placement
.PHONY: eco-route
eco-route:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Sign-off: the flow from the sources to GDS, the sign-off command at its release bars in both
# modes at every corner, then the project's own checks, the setup report by startpoint group, the
# hand-off views and the generated parts of the hold report and the integration notes (REPORT_RUN
# names the run in them).
# Each part runs even when one before it fails, and the target fails when any did.
.PHONY: signoff
signoff:
	$(MAKE) synth floorplan place cts route final
	@status=0; \
	signoff run signoff/kalinite_dpd.toml --release || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) setup-groups || status=1; \
	$(MAKE) views views-check || status=1; \
	$(MAKE) hold-report integration-tables || status=1; \
	exit $$status

# Release: the base flow and its sign-off, which extracts the parasitics that the ECO reads, the
# timing ECO and its sign-off, then the project's checks, the setup report, the hand-off views,
# the generated report tables and the layout picture on the ECO database. Each part after the
# ECO runs even when one before it fails, and the target fails when any did.
ECO_MAKE = $(MAKE) FLOW_VARIANT=eco CHECK_LOGS="$(LOGS) $(WORK_HOME)/logs/asap7/kalinite_dpd/eco" \
	REPORT_SIGNOFF=build/signoff/kalinite_dpd-eco VIEWS_SIGNOFF_DIR=build/signoff/kalinite_dpd-eco
.PHONY: release release-one-tap release-mt2 release-g40
ifeq ($(PRODUCT),kalinite_dpd)
release: release-one-tap
else ifeq ($(PRODUCT),kalinite_dpd_mt2)
release: release-mt2
else ifeq ($(PRODUCT),kalinite_dpd_40g)
release: release-g40
else
release:
	@echo "release: no release target for $(PRODUCT)"; exit 1
endif

release-one-tap:
	$(MAKE) synth floorplan place cts route final
	@status=0; \
	signoff run signoff/kalinite_dpd.toml --release || status=1; \
	$(MAKE) eco || exit 1; \
	signoff run signoff/kalinite_dpd_eco.toml --release || status=1; \
	$(ECO_MAKE) checks || status=1; \
	$(ECO_MAKE) setup-groups SETUP_GROUPS_SPEF=build/signoff/kalinite_dpd-eco/parasitics/SS.spef || status=1; \
	$(ECO_MAKE) views views-check || status=1; \
	$(ECO_MAKE) hold-report integration-tables || status=1; \
	$(ECO_MAKE) picture || status=1; \
	$(ECO_MAKE) site-check SITE_ODB='$$(RESULTS)/6_final.odb' || status=1; \
	exit $$status

# The derivative's release: its flow to GDS, sign-off's timing group on the routed database,
# whose extraction the repair reads (the hold goals are met only after the repair, so the full
# sign-off judges the repaired database alone), the repair and its sign-off at the release bars,
# then the project's checks, the setup report, the hand-off views, the generated report tables
# and the layout picture on the repaired database. Each part after the repair runs even when one
# before it fails, and the target fails when any did.
MT2_RELEASE_MAKE = $(MAKE) PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco \
	CHECK_LOGS="$(CURDIR)/build/kalinite_dpd_mt2/logs/asap7/kalinite_dpd_mt2/base $(CURDIR)/build/kalinite_dpd_mt2/logs/asap7/kalinite_dpd_mt2/eco" \
	REPORT_SIGNOFF=build/signoff/kalinite_dpd_mt2-eco VIEWS_SIGNOFF_DIR=build/signoff/kalinite_dpd_mt2-eco
release-mt2:
	$(MAKE) PRODUCT=kalinite_dpd_mt2 synth floorplan place cts route final
	signoff run signoff/kalinite_dpd_mt2.toml --only timing --out build/signoff/kalinite_dpd_mt2-base
	$(MAKE) PRODUCT=kalinite_dpd_mt2 eco
	@status=0; \
	signoff run signoff/kalinite_dpd_mt2.toml -D variant=eco --release || status=1; \
	$(MT2_RELEASE_MAKE) checks || status=1; \
	$(MT2_RELEASE_MAKE) setup-groups SETUP_GROUPS_SPEF=build/signoff/kalinite_dpd_mt2-eco/parasitics/SS.spef || status=1; \
	$(MT2_RELEASE_MAKE) views views-check || status=1; \
	$(MT2_RELEASE_MAKE) hold-report integration-tables || status=1; \
	$(MT2_RELEASE_MAKE) picture || status=1; \
	exit $$status

# The speed grade's release, in the derivative's order: its flow to GDS, sign-off's timing group on
# the routed database for the repair's extraction, the repair by mode and its sign-off at the
# release bars, then the project's checks, the setup report, the hand-off views and the picture on
# the repaired database. Each part after the repair runs even when one before it fails.
G40_RELEASE_MAKE = $(MAKE) PRODUCT=kalinite_dpd_40g FLOW_VARIANT=eco \
	CHECK_LOGS="$(CURDIR)/build/kalinite_dpd_40g/logs/asap7/kalinite_dpd_40g/base $(CURDIR)/build/kalinite_dpd_40g/logs/asap7/kalinite_dpd_40g/eco" \
	REPORT_SIGNOFF=build/signoff/kalinite_dpd_40g-eco VIEWS_SIGNOFF_DIR=build/signoff/kalinite_dpd_40g-eco
release-g40:
	$(MAKE) PRODUCT=kalinite_dpd_40g synth floorplan place cts route final
	signoff run signoff/kalinite_dpd_40g.toml --only timing --out build/signoff/kalinite_dpd_40g-base
	$(MAKE) PRODUCT=kalinite_dpd_40g eco
	@status=0; \
	signoff run signoff/kalinite_dpd_40g.toml -D variant=eco --release || status=1; \
	$(G40_RELEASE_MAKE) checks || status=1; \
	$(G40_RELEASE_MAKE) setup-groups SETUP_GROUPS_SPEF=build/signoff/kalinite_dpd_40g-eco/parasitics/SS.spef || status=1; \
	$(G40_RELEASE_MAKE) views views-check || status=1; \
	$(G40_RELEASE_MAKE) hold-report || status=1; \
	$(G40_RELEASE_MAKE) picture || status=1; \
	$(G40_RELEASE_MAKE) site-check SITE_ODB='$$(RESULTS)/6_final.odb' || status=1; \
	exit $$status

# The two-tap derivative's full pass: its flow to GDS and sign-off in both modes at every corner,
# the post-route repair on sign-off's extraction and its sign-off, and the project's checks on the
# repaired database. Each part after the flow runs even when one before it fails.
MT2_MAKE = $(MAKE) PRODUCT=kalinite_dpd_mt2
MT2_ECO_MAKE = $(MT2_MAKE) FLOW_VARIANT=eco \
	CHECK_LOGS="$(CURDIR)/build/kalinite_dpd_mt2/logs/asap7/kalinite_dpd_mt2/base $(CURDIR)/build/kalinite_dpd_mt2/logs/asap7/kalinite_dpd_mt2/eco" \
	REPORT_SIGNOFF=build/signoff/kalinite_dpd_mt2-eco
.PHONY: mt2-pass
mt2-pass:
	$(MT2_MAKE) synth floorplan place cts route final
	@status=0; \
	signoff run signoff/kalinite_dpd_mt2.toml || status=1; \
	$(MT2_MAKE) eco || exit 1; \
	signoff run signoff/kalinite_dpd_mt2.toml -D variant=eco || status=1; \
	$(MT2_ECO_MAKE) checks || status=1; \
	exit $$status

# The speed grade's first full pass: its flow to GDS, sign-off's timing group on the routed
# database (whose extraction the repair reads) and every check on it in a folder of its own, the
# post-route repair by mode, every check on the repaired database, and the project's checks on it.
# Both full sign-offs write their figures to runs/signoff.csv, which the record check of a later
# run compares. Each part after the flow runs even when one before it fails.
G40_MAKE = $(MAKE) PRODUCT=kalinite_dpd_40g
G40_ECO_MAKE = $(G40_MAKE) FLOW_VARIANT=eco \
	CHECK_LOGS="$(CURDIR)/build/kalinite_dpd_40g/logs/asap7/kalinite_dpd_40g/base $(CURDIR)/build/kalinite_dpd_40g/logs/asap7/kalinite_dpd_40g/eco" \
	REPORT_SIGNOFF=build/signoff/kalinite_dpd_40g-eco
.PHONY: g40-pass
g40-pass:
	$(G40_MAKE) synth floorplan place cts route final
	signoff run signoff/kalinite_dpd_40g.toml --only timing --out build/signoff/kalinite_dpd_40g-base
	@status=0; \
	signoff run signoff/kalinite_dpd_40g.toml --record --out build/signoff/kalinite_dpd_40g-base-full || status=1; \
	$(G40_MAKE) eco || exit 1; \
	signoff run signoff/kalinite_dpd_40g.toml -D variant=eco --record || status=1; \
	$(G40_ECO_MAKE) checks || status=1; \
	exit $$status

# Hand-off views and the project's own checks
include scripts/views.mk
include scripts/checks.mk
include scripts/netlist.mk
include scripts/mt2_function.mk
include scripts/g40_function.mk
