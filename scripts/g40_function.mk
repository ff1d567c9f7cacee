# 40 GS/s speed grade: generated top and the late stat_ready select

G40_TOP := rtl/g40/kalinite_dpd.sv
G40_WORK := build/g40_rtl
G40_EQUIV_TIMEOUT := 1200

.PHONY: g40-top-check g40-top-check-selftest g40-equiv g40-equiv-selftest

# The grade's top, written from the one-tap top by its generator, must equal the committed one
g40-top-check:
	@mkdir -p $(G40_WORK)/top
	scripts/write_40g_top.sh rtl/kalinite_dpd.sv > $(G40_WORK)/top/kalinite_dpd.sv
	@diff -u $(G40_TOP) $(G40_WORK)/top/kalinite_dpd.sv && \
		echo "g40-top-check: $(G40_TOP) equals its generator's output"

# The same comparison against a top written from a one-tap top with a changed line, which must fail
g40-top-check-selftest:
	@mkdir -p $(G40_WORK)/top
	sed 's/assign scan_out = 16.d0;/assign scan_out = 16'"'"'d1;/' rtl/kalinite_dpd.sv > $(G40_WORK)/top/changed.sv
	@if cmp -s rtl/kalinite_dpd.sv $(G40_WORK)/top/changed.sv; then \
		echo "g40-top-check-selftest: the one-tap top copy was not changed"; exit 1; fi
	@scripts/write_40g_top.sh $(G40_WORK)/top/changed.sv > $(G40_WORK)/top/changed_40g.sv
	@if diff -q $(G40_TOP) $(G40_WORK)/top/changed_40g.sv > /dev/null; then \
		echo "g40-top-check-selftest: the changed top was not caught"; exit 1; \
	else echo "g40-top-check-selftest: the changed top was caught"; fi

# Register-matched equivalence of the packet filter at READY_SELECT_LAST = 1 (gate, read from the
# file $(1), with the select's kit cells flattened from their models in tests/four_state/kit_cells.v)
# with rtl/packet_filter.sv at 0 (gold), both at MEMORY_TAPS = 1. Both builds declare
# the same registers, so equal next-state functions and outputs make the two cycle-exact at every
# port. The clock gate is a black box with free outputs, which equiv_make pairs by name only when
# its inputs are matched.
# The gold's next_selected, held at 0 and unread there, is hidden, so that only the gate's is named.
# Memory read registers are not merged, because their internal names would go unmatched.
# The run stops with an error when a register or an output is left without an equivalence cell,
# and when any of them stays unproven.
g40_equiv_commands = read_verilog -sv -lib $(2)/clock_gate_box.v; \
read_slang -G MEMORY_TAPS=1 -G READY_SELECT_LAST=0 --top packet_filter rtl/packet_filter.sv; \
rename -hide packet_filter/w:next_selected; rename packet_filter gold; design -stash gold; \
read_verilog -sv -lib $(2)/clock_gate_box.v; \
read_verilog tests/four_state/kit_cells.v; \
read_slang -G MEMORY_TAPS=1 -G READY_SELECT_LAST=1 --top packet_filter $(1); \
hierarchy -top packet_filter; flatten; rename packet_filter gate; design -stash gate; \
design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
read_verilog -sv -lib $(2)/clock_gate_box.v; \
proc; memory -nordff; opt_clean; \
select -assert-min 1 gold/t:$$dff; \
tee -o $(2)/registers_gold.txt select -list gold/t:$$dff %x:+[Q] gold/t:$$dff %d; \
tee -o $(2)/registers_gate.txt select -list gate/t:$$dff %x:+[Q] gate/t:$$dff %d; \
equiv_make gold gate equiv; hierarchy -top equiv; \
select -assert-none equiv/t:$$dff %x:+[Q] equiv/t:$$dff %d equiv/t:$$equiv %x:+[A,B] equiv/t:$$equiv %d %d; \
select -assert-none equiv/o:* equiv/t:$$equiv %x:+[Y] equiv/t:$$equiv %d %d; \
equiv_simple -seq 2 -ignore-unknown-cells; equiv_induct -seq 2 -ignore-unknown-cells; \
tee -o $(2)/status.txt equiv_status; equiv_status -assert

define g40_equiv_run
	@mkdir -p $(2)
	@printf '(* blackbox *)\nmodule clock_gate (input clk, input enable, input test_enable, output gated_clk);\nendmodule\n' \
		> $(2)/clock_gate_box.v
	@echo "$(3): proving $(1) at READY_SELECT_LAST = 1 against rtl/packet_filter.sv at 0"
	@timeout $(G40_EQUIV_TIMEOUT) yosys -q -l $(2)/equiv.log -p '$(call g40_equiv_commands,$(1),$(2))' \
		> /dev/null 2>&1; echo $$? > $(2)/status_code
	@sed 's|^gold/||' $(2)/registers_gold.txt 2>/dev/null | sort > $(2)/registers_gold.sorted; \
		sed 's|^gate/||' $(2)/registers_gate.txt 2>/dev/null | sort > $(2)/registers_gate.sorted; \
		echo "$(3): $$(wc -l < $(2)/registers_gold.sorted) register outputs at 0, $$(wc -l < $(2)/registers_gate.sorted) at 1"; \
		grep -E "^ *Of those cells|^ *Found [0-9]+ .equiv cells in" $(2)/equiv.log | tail -2; \
		grep -E "^ERROR" $(2)/equiv.log | head -3; \
		echo "$(3): yosys exit status $$(cat $(2)/status_code), log $(2)/equiv.log"
endef

# Prove the late select equivalent to the released logic
g40-equiv:
	$(call g40_equiv_run,rtl/packet_filter.sv,$(G40_WORK)/equiv,g40-equiv)
	@if [ "$$(cat $(G40_WORK)/equiv/status_code)" = 0 ] && \
		grep -Eq "^ *Of those cells ([0-9]+) are proven and 0 are unproven" $(G40_WORK)/equiv/equiv.log && \
		cmp -s $(G40_WORK)/equiv/registers_gold.sorted $(G40_WORK)/equiv/registers_gate.sorted; then \
		echo "g40-equiv: READY_SELECT_LAST = 1 is equivalent to 0"; \
	else echo "g40-equiv: FAIL, the equivalence was not proven"; exit 1; fi

# The same proof on a copy whose late select takes a transfer while stat_ready is low, which must fail
G40_EQUIV_FAULT := s/^    transferred = stat_valid \&\& ready;$$/    transferred = stat_valid;/

g40-equiv-selftest:
	@mkdir -p $(G40_WORK)/equiv_selftest
	sed '$(G40_EQUIV_FAULT)' rtl/packet_filter.sv > $(G40_WORK)/equiv_selftest/packet_filter.sv
	@grep -q "^    transferred = stat_valid;$$" $(G40_WORK)/equiv_selftest/packet_filter.sv || \
		{ echo "g40-equiv-selftest: the packet filter copy was not changed"; exit 1; }
	$(call g40_equiv_run,$(G40_WORK)/equiv_selftest/packet_filter.sv,$(G40_WORK)/equiv_selftest,g40-equiv-selftest)
	@if [ "$$(cat $(G40_WORK)/equiv_selftest/status_code)" != 0 ] && \
		grep -Eq "^ERROR: Found [0-9]+ unproven .equiv cells in 'equiv_status -assert'" $(G40_WORK)/equiv_selftest/equiv.log; then \
		echo "g40-equiv-selftest: the fault in the late select was caught"; \
	else echo "g40-equiv-selftest: the fault in the late select was not caught"; exit 1; fi

# Function sign-off of the grade: the locked one-tap testbench at the grade's clocks on its top
G40_CONFIG := signoff/kalinite_dpd_40g.toml
.PHONY: g40-bench g40-function
g40-bench:
	signoff run $(G40_CONFIG) --only lock,design,bench --out build/signoff/g40_bench

g40-function:
	signoff run $(G40_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/g40_function
