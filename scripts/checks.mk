# Project checks

CHECK_ODB ?= $(RESULTS)/6_final.odb
CHECK_LOGS ?= $(LOGS)
CHECKS_DIR ?= build/checks
DESIGN_JSON ?= design.json
CHECKS := scan-shift four-state utilization clock-tree slvt hold-buffers
CHECK_OPENROAD = openroad -exit -no_splash -threads 1

.PHONY: checks checks-selftest $(addprefix check-,$(CHECKS)) $(addsuffix -selftest,$(addprefix check-,$(CHECKS)))

# Run a check with its output on the terminal and in its log, and exit with its status
define run_check
	@mkdir -p $(CHECKS_DIR)
	@{ $(2) 2>&1; echo $$? > $(CHECKS_DIR)/$(1).status; } | tee $(CHECKS_DIR)/$(1).log; \
		exit `cat $(CHECKS_DIR)/$(1).status`
endef

# Run a check on a bad input, which passes only when the check fails with the expected line
define run_selftest
	@mkdir -p $(CHECKS_DIR)/selftest
	@{ $(2) 2>&1; echo $$? > $(CHECKS_DIR)/selftest/$(1).status; } | tee $(CHECKS_DIR)/selftest/$(1).log; \
		if [ `cat $(CHECKS_DIR)/selftest/$(1).status` -ne 0 ] && grep -Eq "$(3)" $(CHECKS_DIR)/selftest/$(1).log; then \
			echo "selftest $(1): the bad input was caught"; \
		else echo "selftest $(1): the bad input was not caught for the expected reason"; exit 1; fi
endef

# Write a bad copy of the database for a selftest
bad_database = FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(CHECKS_DIR)/selftest/$(1).odb BAD_FAULT=$(1) \
	$(CHECK_OPENROAD) scripts/make_bad_database.tcl > $(CHECKS_DIR)/selftest/$(1)_database.log 2>&1 && 

# Scan shift through every chain of the netlist
check-scan-shift:
	$(call run_check,scan-shift,python3 scripts/check_scan_shift.py --odb $(CHECK_ODB) --work $(CHECKS_DIR)/scan_shift)

# The same with one SI cut and with one SI moved to another chain, both of which must fail chain 5
check-scan-shift-selftest:
	$(call run_selftest,scan-shift-cut,python3 scripts/check_scan_shift.py --odb $(CHECK_ODB) \
		--work $(CHECKS_DIR)/selftest/scan_shift_cut --fault cut,^ +5 .*FAIL +trace: .* undriven; shift: output follows the input by no delay)
	$(call run_selftest,scan-shift-move,python3 scripts/check_scan_shift.py --odb $(CHECK_ODB) \
		--work $(CHECKS_DIR)/selftest/scan_shift_move --fault move,^ +5 .*FAIL +trace: starts at scan_in\[9\]; shift: output follows the input by no delay)

# Control outputs of the RTL never unknown after reset, in Icarus
check-four-state:
	$(call run_check,four-state,python3 scripts/check_four_state.py --design $(DESIGN_JSON) --work $(CHECKS_DIR)/four_state)

# The same on a copy of the RTL whose stat_valid register has no reset
check-four-state-selftest:
	$(call run_selftest,four-state,python3 scripts/check_four_state.py --design $(DESIGN_JSON) --work $(CHECKS_DIR)/selftest/four_state \
		--fault lost_reset,^FAIL four-state: stat_valid is [xz])

.PHONY: check-scan-exit check-scan-exit-selftest scan-exit-product

# Stop unless the product is the one-tap slice, whose synthesized netlist NETLIST_SYNTH names
scan-exit-product:
	@if [ "$(or $(PRODUCT),kalinite_dpd)" != kalinite_dpd ]; then \
		echo "FAIL scan-exit: the check runs on the one-tap slice's netlist, not on $(PRODUCT)'s"; exit 1; fi

# SRAM words kept through a shift that leaves every memory enable set, the exit from shift and the
# reset, on the synthesized netlist in Icarus
check-scan-exit: scan-exit-product
	$(call run_check,scan-exit,python3 scripts/check_scan_exit.py --netlist $(NETLIST_SYNTH) --work $(CHECKS_DIR)/scan_exit)

# The same with one clk_dsp and one clk_obs edge between scan_en falling and the resets, which must
# write the chain data into all three memories
check-scan-exit-selftest: scan-exit-product
	$(call run_selftest,scan-exit,python3 scripts/check_scan_exit.py --netlist $(NETLIST_SYNTH) \
		--work $(CHECKS_DIR)/selftest/scan_exit --fault broken_exit,^FAIL scan-exit: chain data written into 3 of 3 memories)

# Cells, taps and macros over the core
check-utilization:
	$(call run_check,utilization,CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_utilization.tcl)

# The same on a copy with every standard cell doubled, and on a missing database
check-utilization-selftest:
	$(call run_selftest,utilization,$(call bad_database,crowd) CHECK_ODB=$(CHECKS_DIR)/selftest/crowd.odb \
		$(CHECK_OPENROAD) scripts/check_utilization.tcl,^FAIL utilization: [0-9.]+% of the core .* limit 60%)
	$(call run_selftest,utilization-missing,CHECK_ODB=$(CHECKS_DIR)/selftest/missing.odb \
		$(CHECK_OPENROAD) scripts/check_utilization.tcl,^FAIL utilization: cannot read)

# Skew and insertion of both trees, in func and shift, at SS and FF
check-clock-tree:
	$(call run_check,clock-tree,FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(CHECK_ODB) CLOCK_TREE_WORK=$(CHECKS_DIR)/clock_tree \
		$(CHECK_OPENROAD) scripts/report_clock_tree.tcl)

# The same on a copy with one clk_dsp register's clock delayed by ten buffers
check-clock-tree-selftest:
	$(call run_selftest,clock-tree,$(call bad_database,skew) FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(CHECKS_DIR)/selftest/skew.odb \
		CLOCK_TREE_WORK=$(CHECKS_DIR)/selftest/clock_tree $(CHECK_OPENROAD) scripts/report_clock_tree.tcl,FAIL +[a-z]+ SS dsp skew .* within 80 ps)

# SLVT share of the standard cells
check-slvt:
	$(call run_check,slvt,CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_slvt.tcl)

# The same on a copy with every cell swapped to SLVT
check-slvt-selftest:
	$(call run_selftest,slvt,$(call bad_database,slvt) CHECK_ODB=$(CHECKS_DIR)/selftest/slvt.odb \
		$(CHECK_OPENROAD) scripts/check_slvt.tcl,^FAIL slvt: .* are SLVT.* limit 35%)

# Hold-buffer share of the standard-cell area
check-hold-buffers:
	$(call run_check,hold-buffers,CHECK_ODB=$(CHECK_ODB) CHECK_LOGS="$(CHECK_LOGS)" $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl)

# The same on a copy with buffers of a fifth of the cell area added under hold-buffer names
check-hold-buffers-selftest:
	$(call run_selftest,hold-buffers,$(call bad_database,hold) CHECK_ODB=$(CHECKS_DIR)/selftest/hold.odb \
		$(CHECK_OPENROAD) scripts/check_hold_buffers.tcl,^FAIL hold-buffers: .* limit 8%)

# Every check, on past a failing one, then a table
checks:
	@mkdir -p $(CHECKS_DIR); failed=0; : > $(CHECKS_DIR)/summary.txt; \
	for check in $(CHECKS); do \
		echo "=== $$check on $(CHECK_ODB)"; start=`date +%s`; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check; status=$$?; \
		line=`grep -E "^(PASS|FAIL) " $(CHECKS_DIR)/$$check.log 2>/dev/null | tail -n 1`; \
		if [ $$status -eq 0 ] && echo "$$line" | grep -q "^PASS"; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		printf "%-13s %-4s %6ss  %s\n" $$check $$verdict $$((`date +%s` - start)) "$${line:-no verdict line, see $(CHECKS_DIR)/$$check.log}" \
			>> $(CHECKS_DIR)/summary.txt; \
	done; \
	echo; printf "%-13s %-4s %7s  %s\n" check mark time line; cat $(CHECKS_DIR)/summary.txt; exit $$failed

# Every selftest, on past a failing one, then a table
checks-selftest:
	@mkdir -p $(CHECKS_DIR); failed=0; : > $(CHECKS_DIR)/selftest_summary.txt; \
	for check in $(CHECKS); do \
		echo "=== $$check selftest on $(CHECK_ODB)"; start=`date +%s`; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check-selftest; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		printf "%-13s %-4s %6ss\n" $$check $$verdict $$((`date +%s` - start)) >> $(CHECKS_DIR)/selftest_summary.txt; \
	done; \
	echo; printf "%-13s %-4s %7s\n" selftest mark time; cat $(CHECKS_DIR)/selftest_summary.txt; exit $$failed

# Reports and generated tables of the release documents. They read the run's database, views and
# sign-off folder, time nothing that sign-off times, and are not part of the checks above.

REPORT_RUN ?= $(shell git rev-parse --short HEAD)
REPORT_SIGNOFF ?= build/signoff/kalinite_dpd
REPORT_LEF ?= $(VIEWS_DIR)/$(VIEWS_DESIGN).lef
REPORTS_DIR ?= build/reports
HOLD_REPORT ?= runs/hold_report.rst

.PHONY: hold-report clock-latency scan-chains pin-table integration-tables reports-selftest

# The platform's cell libraries of one corner, with the SRAMs' typical ones
report_libs = $$($(VIEWS_PRINT) print-$(VIEWS_PLATFORM_LIBS_$(1)) | sed -n 's/^$(VIEWS_PLATFORM_LIBS_$(1)): //p') \
	$$($(VIEWS_PRINT) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')

# Run a report with its output on the terminal and in its log, and exit with its status
define run_report
	@mkdir -p $(REPORTS_DIR)
	@{ $(2) 2>&1; echo $$? > $(REPORTS_DIR)/$(1).status; } | tee $(REPORTS_DIR)/$(1).log; \
		exit `cat $(REPORTS_DIR)/$(1).status`
endef

# Hold report of the run, from the hold-buffer check's log and the sign-off folder
hold-report: check-hold-buffers
	$(call run_report,hold-report,python3 scripts/write_hold_report.py --check-log $(CHECKS_DIR)/hold-buffers.log \
		--signoff $(REPORT_SIGNOFF) --run $(REPORT_RUN) --product $(PRODUCT) --report $(HOLD_REPORT))

# Clock insertion delay in both modes at SS, TT and FF, one session for each, on sign-off's parasitics
clock-latency:
	$(call run_report,clock-latency,FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(CHECK_ODB) \
		LATENCY_SPEF_DIR=$(REPORT_SIGNOFF)/parasitics LATENCY_WORK=$(REPORTS_DIR) \
		LATENCY_LIBS_SS="$(call report_libs,ss)" LATENCY_LIBS_TT="$(call report_libs,tt)" \
		LATENCY_LIBS_FF="$(call report_libs,ff)" $(CHECK_OPENROAD) scripts/report_clock_latency.tcl)

# Scan chains traced through the database
scan-chains:
	$(call run_report,scan-chains,DESIGN_ODB=$(CHECK_ODB) CHAINS_WORK=$(REPORTS_DIR) \
		$(CHECK_OPENROAD) scripts/report_scan_chains.tcl)

# Pin, supply and blockage tables of the integration notes, from the abstract
pin-table:
	$(call run_report,pin-table,python3 scripts/write_pin_table.py --lef $(REPORT_LEF) --run $(REPORT_RUN) --product $(PRODUCT))

# Every generated table of the integration notes
integration-tables: clock-latency scan-chains pin-table
	$(call run_report,integration-tables,python3 scripts/write_integration_tables.py \
		--latency $(REPORTS_DIR)/clock_latency.tsv --chains $(REPORTS_DIR)/scan_chains.tsv \
		--signoff $(REPORT_SIGNOFF) --run $(REPORT_RUN) --product $(PRODUCT))

# Each report and generator on a bad input, on copies of the documents, where each must stop
# with its FAIL line: a check log without its breakdown, a missing parasitics folder, a missing
# database, an abstract with a broken pin shape and a latency table without its FF rows
reports-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest/reports
	@test -s $(CHECKS_DIR)/hold-buffers.log || { echo "reports-selftest: run make check-hold-buffers first"; exit 1; }
	@test -s $(REPORTS_DIR)/clock_latency.tsv || { echo "reports-selftest: run make clock-latency first"; exit 1; }
	@test -s $(REPORTS_DIR)/scan_chains.tsv || { echo "reports-selftest: run make scan-chains first"; exit 1; }
	@cp $(HOLD_REPORT) doc/integration.rst $(CHECKS_DIR)/selftest/reports/
	@grep -v "by contributor" $(CHECKS_DIR)/hold-buffers.log > $(CHECKS_DIR)/selftest/reports/hold-buffers.log
	@sed '0,/^ *RECT /s/^\( *RECT  *[0-9.]*\) /\1 x /' $(REPORT_LEF) > $(CHECKS_DIR)/selftest/reports/broken.lef
	@awk -F '\t' '$$2 != "FF"' $(REPORTS_DIR)/clock_latency.tsv > $(CHECKS_DIR)/selftest/reports/clock_latency.tsv
	$(call run_selftest,hold-report,python3 scripts/write_hold_report.py \
		--check-log $(CHECKS_DIR)/selftest/reports/hold-buffers.log --signoff $(REPORT_SIGNOFF) --run selftest \
		--product $(PRODUCT) --report $(CHECKS_DIR)/selftest/reports/$(notdir $(HOLD_REPORT)),^FAIL hold-report: .* no breakdown by contributor)
	$(call run_selftest,clock-latency,FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(CHECK_ODB) \
		LATENCY_SPEF_DIR=$(CHECKS_DIR)/selftest/reports/no_parasitics LATENCY_WORK=$(CHECKS_DIR)/selftest/reports \
		LATENCY_LIBS_SS="$(call report_libs,ss)" LATENCY_LIBS_TT="$(call report_libs,tt)" \
		LATENCY_LIBS_FF="$(call report_libs,ff)" $(CHECK_OPENROAD) scripts/report_clock_latency.tcl,^FAIL clock-latency: missing .*SS.spef)
	$(call run_selftest,scan-chains,DESIGN_ODB=$(CHECKS_DIR)/selftest/reports/missing.odb \
		CHAINS_WORK=$(CHECKS_DIR)/selftest/reports $(CHECK_OPENROAD) scripts/report_scan_chains.tcl,^FAIL scan-chains: cannot read)
	$(call run_selftest,pin-table,python3 scripts/write_pin_table.py --lef $(CHECKS_DIR)/selftest/reports/broken.lef \
		--run selftest --product $(PRODUCT) --doc $(CHECKS_DIR)/selftest/reports/integration.rst,^FAIL pin-table: cannot read the shape)
	$(call run_selftest,integration-tables,python3 scripts/write_integration_tables.py \
		--latency $(CHECKS_DIR)/selftest/reports/clock_latency.tsv --chains $(REPORTS_DIR)/scan_chains.tsv \
		--signoff $(REPORT_SIGNOFF) --run selftest --product $(PRODUCT) --doc $(CHECKS_DIR)/selftest/reports/integration.rst,^FAIL integration-tables: .* has no registers on .* at FF)
	@cmp -s $(HOLD_REPORT) $(CHECKS_DIR)/selftest/reports/$(notdir $(HOLD_REPORT)) && \
		cmp -s doc/integration.rst $(CHECKS_DIR)/selftest/reports/integration.rst && \
		echo "reports-selftest: every bad input was caught and no document was changed" || \
		{ echo "reports-selftest: a generator changed a document on a bad input"; exit 1; }
