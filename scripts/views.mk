# Hand-off views

VIEWS_DIR ?= build/views
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_DESIGN ?= kalinite_dpd
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_SDC_func := $(SDC_PREFIX)_func.sdc $(SDC_PREFIX)_scan.sdc
VIEWS_SDC_shift := $(SDC_PREFIX)_shift.sdc $(SDC_PREFIX)_scan.sdc
VIEWS_MODEL_SDC ?= $(SDC_PREFIX)_func.sdc $(SDC_PREFIX)_scan.sdc
VIEWS_THREADS ?= 2
VIEWS_OPENROAD = openroad -exit -no_splash -threads $(VIEWS_THREADS)
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DESIGN=$(VIEWS_DESIGN) \
	VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_ODB=$(VIEWS_ODB)

# The platform's names for the three corners' cell libraries
VIEWS_PLATFORM_LIBS_ss := WC_NLDM_LIB_FILES
VIEWS_PLATFORM_LIBS_tt := TC_NLDM_LIB_FILES
VIEWS_PLATFORM_LIBS_ff := BC_NLDM_LIB_FILES
VIEWS_PRINT = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: views views-dir views-gds views-physical views-sdc views-check views-check-selftest views-check-sdc \
	views-check-sdc-selftest \
	$(addprefix views-liberty-,$(VIEWS_CORNERS)) $(addprefix views-sdc-,$(VIEWS_MODES))

views: views-gds views-physical $(addprefix views-liberty-,$(VIEWS_CORNERS))
	$(MAKE) --no-print-directory views-sdc
	FLOW_HOME=$(FLOW_HOME) scripts/write_views_readme.sh $(VIEWS_DIR) $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_DESIGN)
	@echo "views: written to $(VIEWS_DIR)"

views-dir:
	@test -s $(VIEWS_ODB) || { echo "views: no database at $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/sdc
	rm -f $(VIEWS_DIR)/README.txt

views-gds: views-dir
	@test -s $(VIEWS_GDS) || { echo "views: no GDS at $(VIEWS_GDS)"; exit 1; }
	rm -f $(VIEWS_DIR)/$(VIEWS_DESIGN).gds
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(VIEWS_DESIGN).gds

# Abstract, both netlists and the parasitics in one session
views-physical: views-dir
	$(VIEWS_ENV) VIEWS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/physical.log scripts/write_views.tcl

# One session for each corner's Liberty model, with only that corner's cell and SRAM libraries
$(addprefix views-liberty-,$(VIEWS_CORNERS)): views-liberty-%: views-physical
	@echo "views: $* Liberty from the platform's $(VIEWS_PLATFORM_LIBS_$*) and the SRAM libraries"
	@cells="$$($(VIEWS_PRINT) print-$(VIEWS_PLATFORM_LIBS_$*) | sed -n 's/^$(VIEWS_PLATFORM_LIBS_$*): //p')"; \
	macros="$$($(VIEWS_PRINT) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	if [ -z "$$cells" ] || [ -z "$$macros" ]; then echo "views: the flow names no libraries for $*"; exit 1; fi; \
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBERTY="$$cells $$macros" VIEWS_MODEL_SDC="$(VIEWS_MODEL_SDC)" \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/liberty_$*.log scripts/write_timing_view.tcl

# One standalone SDC for each mode, from a session with every corner's cell and SRAM libraries
# and SPEF. 'make views' runs it after the SPEFs are written. Alone, it extracts them first unless
# each is newer than the database.
VIEWS_SPEF_STALE := $(shell for corner in $(VIEWS_CORNERS); do \
	test $(VIEWS_DIR)/$(VIEWS_DESIGN)_$$corner.spef -nt $(VIEWS_ODB) || echo $$corner; done)

VIEWS_SDC_OTHERS = $(filter-out $(foreach mode,$(VIEWS_MODES),%/$(VIEWS_DESIGN)_$(mode).sdc),$(wildcard $(VIEWS_DIR)/sdc/*.sdc))

views-sdc:
	@$(MAKE) --no-print-directory -j2 $(addprefix views-sdc-,$(VIEWS_MODES))
	@echo "views: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(VIEWS_DESIGN)_$(mode).sdc) written"

$(addprefix views-sdc-,$(VIEWS_MODES)): views-sdc-%: $(if $(VIEWS_SPEF_STALE),views-physical)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/sdc
	$(if $(VIEWS_SDC_OTHERS),rm -f $(VIEWS_SDC_OTHERS))
	@echo "views: $* SDC from $(VIEWS_SDC_$*)"
	@macros="$$($(VIEWS_PRINT) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	$(foreach corner,$(VIEWS_CORNERS),$(corner)="$$($(VIEWS_PRINT) print-$(VIEWS_PLATFORM_LIBS_$(corner)) | \
		sed -n 's/^$(VIEWS_PLATFORM_LIBS_$(corner)): //p')"; \
		if [ -z "$$$(corner)" ] || [ -z "$$macros" ]; then echo "views: the flow names no libraries for $(corner)"; exit 1; fi;) \
	$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_MODE_SDC="$(VIEWS_SDC_$*)" \
		$(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(corner)="$$$(corner) $$macros") \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/sdc_$*.log scripts/write_mode_sdc.tcl

# Read the LEF and Liberty back and compare their pins with the netlists' top ports
VIEWS_CHECK_ENV = $(VIEWS_ENV) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	VIEWS_SDC_FILES="$(foreach mode,$(VIEWS_MODES),$(VIEWS_DESIGN)_$(mode).sdc)"

# Then time each standalone SDC against sign-off
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	echo "views: reading the views in $(VIEWS_DIR) back"; \
	$(VIEWS_CHECK_ENV) timeout 900 openroad -exit -no_splash -threads 1 -log $(VIEWS_CHECK_DIR)/check.log \
		scripts/check_views.tcl || status=1; \
	$(MAKE) --no-print-directory views-check-sdc || status=1; \
	exit $$status

# The same check with one pin dropped from a copy of the LEF, which must fail
views-check-selftest:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(VIEWS_CHECK_ENV) PERTURB=drop_lef_pin timeout 900 openroad -exit -no_splash -threads 1 scripts/check_views.tcl \
		> $(VIEWS_CHECK_DIR)/selftest.log 2>&1; status=$$?; \
	pin=$$(sed -n 's/^Perturbed: dropped pin \([^ ]*\) .*/\1/p' $(VIEWS_CHECK_DIR)/selftest.log); \
	grep -E "Perturbed|FAIL" $(VIEWS_CHECK_DIR)/selftest.log; \
	if [ $$status -ne 0 ] && [ -n "$$pin" ] && \
		grep -F "FAIL" $(VIEWS_CHECK_DIR)/selftest.log | grep -q -F "only in" && \
		grep -F "FAIL" $(VIEWS_CHECK_DIR)/selftest.log | grep -q -F "$$pin"; then \
		echo "selftest: the dropped pin $$pin was caught"; \
	else echo "selftest: the dropped pin was not caught"; exit 1; fi

# Worst setup and hold slack with each standalone SDC at SS and FF, each in a session of its own
# with that corner's libraries and sign-off's extraction, against sign-off's own figures. Sign-off
# picks each reference pin at one corner, and the SDC holds the pin that suits all three. On r11
# that moved the worst slacks by up to 3.9 ps (shift at SS), and with sign-off's pins put in the
# SDC every figure matched exactly, so the tolerance is 5 ps.
VIEWS_SIGNOFF_DIR ?= build/signoff/kalinite_dpd
VIEWS_SDC_TOLERANCE_PS ?= 5
VIEWS_SDC_CHECK_MODES ?= $(VIEWS_MODES)
VIEWS_SDC_CHECK_CORNERS := ss ff
VIEWS_SDC_JOBS ?= 4
VIEWS_SDC_THREADS ?= 2
VIEWS_SDC_SESSIONS = $(foreach mode,$(VIEWS_SDC_CHECK_MODES),$(foreach corner,$(VIEWS_SDC_CHECK_CORNERS),$(mode)-$(corner)))
VIEWS_SDC_CHECK_ENV = $(VIEWS_ENV) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_SIGNOFF_DIR=$(VIEWS_SIGNOFF_DIR)
VIEWS_SDC_CHECK_TARGETS := $(foreach mode,$(VIEWS_MODES),$(addprefix views-check-sdc-$(mode)-,$(VIEWS_SDC_CHECK_CORNERS)))
.PHONY: $(VIEWS_SDC_CHECK_TARGETS)

views-check-sdc:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/sdc_*.result
	-@$(MAKE) --no-print-directory -k -j$(VIEWS_SDC_JOBS) $(addprefix views-check-sdc-,$(VIEWS_SDC_SESSIONS))
	@$(VIEWS_SDC_CHECK_ENV) VIEWS_CHECK_STEP=compare VIEWS_CHECK_SESSIONS="$(subst -,/,$(VIEWS_SDC_SESSIONS))" \
		VIEWS_SDC_TOLERANCE_PS=$(VIEWS_SDC_TOLERANCE_PS) tclsh scripts/check_mode_sdc.tcl > $(VIEWS_CHECK_DIR)/sdc_compare.log; \
		status=$$?; cat $(VIEWS_CHECK_DIR)/sdc_compare.log; exit $$status

$(VIEWS_SDC_CHECK_TARGETS): views-check-sdc-%:
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	libraries=$(VIEWS_PLATFORM_LIBS_$(word 2,$(subst -, ,$*))); \
	cells="$$($(VIEWS_PRINT) print-$$libraries | sed -n "s/^$$libraries: //p")"; \
	macros="$$($(VIEWS_PRINT) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	if [ -z "$$cells" ] || [ -z "$$macros" ]; then echo "views: the flow names no libraries for $$corner"; exit 1; fi; \
	echo "views: timing $$mode at $$corner with $(VIEWS_DIR)/sdc/$(VIEWS_DESIGN)_$$mode.sdc, log in $(VIEWS_CHECK_DIR)/sdc_$(subst -,_,$*).log"; \
	$(VIEWS_SDC_CHECK_ENV) VIEWS_CHECK_STEP=session VIEWS_CHECK_MODE=$$mode VIEWS_CHECK_CORNER=$$corner \
		VIEWS_LIBERTY="$$cells $$macros" $(if $(VIEWS_SDC_PERTURB),PERTURB=$(VIEWS_SDC_PERTURB)) \
		timeout 900 openroad -exit -no_splash -threads $(VIEWS_SDC_THREADS) scripts/check_mode_sdc.tcl \
		> $(VIEWS_CHECK_DIR)/sdc_$(subst -,_,$*).log 2>&1; status=$$?; \
	grep -E "^(Perturbed|FAIL|$$mode [A-Z]+: worst)" $(VIEWS_CHECK_DIR)/sdc_$(subst -,_,$*).log; \
	if [ $$status -ne 0 ]; then echo "views: $$mode at $$corner ended with status $$status"; fi; exit $$status

# The SDC check on a copy of the func SDC with a shorter clk_dsp period, which must fail on setup
views-check-sdc-selftest:
	@mkdir -p $(VIEWS_CHECK_DIR)/sdc_selftest
	@$(MAKE) --no-print-directory views-check-sdc VIEWS_SDC_CHECK_MODES=func VIEWS_SDC_PERTURB=short_clk_dsp \
		VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)/sdc_selftest > $(VIEWS_CHECK_DIR)/sdc_selftest.log 2>&1; status=$$?; \
	grep -E "Perturbed|FAIL" $(VIEWS_CHECK_DIR)/sdc_selftest.log; \
	if [ $$status -ne 0 ] && grep -q "^Perturbed" $(VIEWS_CHECK_DIR)/sdc_selftest.log && \
		grep -q "^FAIL func SS setup slack differs" $(VIEWS_CHECK_DIR)/sdc_selftest.log && \
		! grep "^FAIL" $(VIEWS_CHECK_DIR)/sdc_selftest.log | grep -v -q -e "setup slack differs" -e "comparisons failed"; then \
		echo "selftest: the shorter clk_dsp period was caught"; \
	else echo "selftest: the shorter clk_dsp period was not caught"; exit 1; fi
