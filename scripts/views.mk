# Hand-off views

VIEWS_DIR ?= build/views
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_FLOW_SDC ?= $(RESULTS)/6_final.sdc
VIEWS_DESIGN := kalinite_dpd
VIEWS_CORNERS := ss tt ff
VIEWS_MODE_SDC := kalinite_dpd_func.sdc kalinite_dpd_shift.sdc kalinite_dpd_scan.sdc
VIEWS_MODEL_SDC ?= constraints/kalinite_dpd_func.sdc constraints/kalinite_dpd_scan.sdc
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

.PHONY: views views-dir views-gds views-physical views-sdc views-check views-check-selftest \
	$(addprefix views-liberty-,$(VIEWS_CORNERS))

views: views-gds views-physical $(addprefix views-liberty-,$(VIEWS_CORNERS)) views-sdc
	FLOW_HOME=$(FLOW_HOME) scripts/write_views_readme.sh $(VIEWS_DIR) $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_FLOW_SDC)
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

# Committed mode constraints and the flow's final SDC
views-sdc: views-dir
	rm -f $(VIEWS_DIR)/sdc/*.sdc
	@test -s $(VIEWS_FLOW_SDC) || { echo "views: no flow SDC at $(VIEWS_FLOW_SDC)"; exit 1; }
	cp $(addprefix constraints/,$(VIEWS_MODE_SDC)) $(VIEWS_DIR)/sdc/
	cp $(VIEWS_FLOW_SDC) $(VIEWS_DIR)/sdc/kalinite_dpd_flow_final.sdc

# Read the LEF and Liberty back and compare their pins with the netlists' top ports
VIEWS_CHECK_ENV = $(VIEWS_ENV) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	VIEWS_SDC_FILES="$(VIEWS_MODE_SDC) kalinite_dpd_flow_final.sdc"

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK_ENV) timeout 900 openroad -exit -no_splash -threads 1 -log $(VIEWS_CHECK_DIR)/check.log \
		scripts/check_views.tcl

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
