# Kalinite-DPD build

FLOW_HOME ?= /opt/orfs/flow
# PRODUCT selects the released one-tap slice (the default) or the two-tap derivative,
# kalinite_dpd_mt2, whose own flow configuration sets what differs
PRODUCT ?= kalinite_dpd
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
else
$(error PRODUCT is kalinite_dpd or kalinite_dpd_mt2, not $(PRODUCT))
endif
WORK_HOME ?= $(CURDIR)/build/$(PRODUCT)
FLOW_VARIANT ?= base
NUM_CORES := 8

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

# Timing constraints, macros and supplies on the placed database, in each mode and in the flow's
check-place:
	@for mode in func shift flow; do \
		case $$mode in \
			func) sdc="constraints/kalinite_dpd_func.sdc constraints/kalinite_dpd_scan.sdc" ;; \
			shift) sdc="constraints/kalinite_dpd_shift.sdc constraints/kalinite_dpd_scan.sdc" ;; \
			flow) sdc="constraints/kalinite_dpd_flow.sdc" ;; \
		esac; \
		log=$(LOGS)/check_place_$$mode.log; \
		FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(RESULTS)/3_place.odb CHECK_MODE=$$mode CHECK_SDC="$$sdc" \
			$(OPENROAD) -log $$log scripts/check_place.tcl > /dev/null; \
		status=$$?; \
		grep -E "^(Check|  ok|  FAIL|PASS|FAIL|Warning)" $$log; \
		if grep -E "\[WARNING STA-[0-9]+\].*(not found|matches nothing)" $$log; then \
			echo "FAIL: a constraint matches nothing in $$mode"; exit 1; fi; \
		if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# Worst slack of each clock at SS on the placed database, in func mode
timing-place:
	FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(RESULTS)/3_place.odb TIMING_CORNER=SS CHECK_MODE=func \
		CHECK_SDC="constraints/kalinite_dpd_func.sdc constraints/kalinite_dpd_scan.sdc" \
		$(OPENROAD) -log $(LOGS)/timing_place_func_ss.log scripts/report_place_timing.tcl

# CI placement run
ci-place: place
	$(MAKE) check-place check-floorplan check-floorplan-selftest

clean:
	rm -rf $(WORK_HOME)/*/asap7/$(PRODUCT)/$(FLOW_VARIANT)

# Model, cases and bench
.PHONY: model cases-check bench mutants function early ci ci-function ci-layout ci-mt2-function ci-mt2-layout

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
	signoff run signoff/kalinite_dpd.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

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

# Continuous integration: the function checks, with the four-state run, beside the flow through placement
# Each half runs its steps in order; the two halves run side by side
ci-function:
	$(MAKE) model
	$(MAKE) cases-check
	$(MAKE) check-four-state check-four-state-selftest
	$(MAKE) formal formal-selftest
	$(MAKE) function

ci-layout:
	$(MAKE) ci-place
	$(MAKE) early
	$(MAKE) netlist-check netlist-check-selftest

# The two-tap derivative's halves: its generated top, cases, four-state run and function sign-off,
# and its flow through placement with the same checks
ci-mt2-function:
	$(MAKE) mt2-top-check mt2-top-check-selftest
	$(MAKE) mt2-cases-check mt2-bench-check
	$(MAKE) PRODUCT=kalinite_dpd_mt2 check-four-state
	$(MAKE) mt2-function

ci-mt2-layout:
	$(MAKE) PRODUCT=kalinite_dpd_mt2 ci-place
	$(MAKE) PRODUCT=kalinite_dpd_mt2 early

ci:
	$(MAKE) -j4 ci-function ci-layout ci-mt2-function ci-mt2-layout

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

# Setup slack at SS in func by startpoint group, on the final database with sign-off's SS parasitics
SETUP_GROUPS_SPEF ?= build/signoff/$(PRODUCT)/parasitics/SS.spef
SETUP_GROUPS_ODB ?= $(RESULTS)/6_final.odb
SETUP_GROUPS_DIR ?= build/setup_groups
.PHONY: setup-groups
setup-groups:
	@mkdir -p $(SETUP_GROUPS_DIR)
	@cells="$$($(VIEWS_PRINT) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')"; \
	macros="$$($(VIEWS_PRINT) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	REPORT_ODB=$(SETUP_GROUPS_ODB) REPORT_SPEF=$(SETUP_GROUPS_SPEF) REPORT_LIBERTY="$$cells $$macros" \
		REPORT_SDC="constraints/kalinite_dpd_func.sdc constraints/kalinite_dpd_scan.sdc" \
		openroad -exit -no_splash -threads 4 scripts/report_setup_groups.tcl > $(SETUP_GROUPS_DIR)/report.log 2>&1; \
		status=$$?; grep -v '^\[WARNING' $(SETUP_GROUPS_DIR)/report.log; exit $$status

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
.PHONY: release release-one-tap release-mt2
ifeq ($(PRODUCT),kalinite_dpd)
release: release-one-tap
else
release: release-mt2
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

# Hand-off views and the project's own checks
include scripts/views.mk
include scripts/checks.mk
include scripts/netlist.mk
include scripts/mt2_function.mk
