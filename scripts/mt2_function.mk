# Two-tap derivative: cases, testbench and function sign-off

MT2_CONFIG := signoff/kalinite_dpd_mt2.toml

.PHONY: mt2-cases-check mt2-bench-check mt2-bench mt2-bench-selftest mt2-function

# Regenerate the two-tap cases and compare them with the committed ones
mt2-cases-check:
	rm -rf build/mt2_cases
	python3 model/gen_cases.py --memory-taps 2 --out build/mt2_cases
	diff -r tests/cases_mt2 build/mt2_cases
	@echo "mt2-cases-check: committed two-tap cases equal the model's"

# Derive the two-tap testbench again and compare it with the committed one
mt2-bench-check:
	mkdir -p build/mt2_bench_check
	python3 scripts/write_mt2_bench.py --out build/mt2_bench_check/kalinite_dpd_mt2_tb.sv
	diff tb/mt2/kalinite_dpd_mt2_tb.sv build/mt2_bench_check/kalinite_dpd_mt2_tb.sv
	@echo "mt2-bench-check: committed two-tap testbench equals the generator's"

mt2-bench:
	signoff run $(MT2_CONFIG) --only lock,design,bench --out build/signoff/mt2_bench

mt2-function:
	signoff run $(MT2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mt2_function

# The swap and learn runs of the bench that mt2-bench built, each with a fault in the bench's own
# reference, must fail on the check that the fault targets
MT2_BENCH_RUNS := build/signoff/mt2_bench/bench
MT2_SELFTEST := build/mt2_bench_selftest

define mt2_fault
	@mkdir -p $(MT2_SELFTEST)
	@test -f "$(MT2_BENCH_RUNS)/run.test=$(1).log.cmd" || { echo "mt2-bench-selftest: run make mt2-bench first"; exit 1; }
	@sh -c "$$(cat '$(MT2_BENCH_RUNS)/run.test=$(1).log.cmd') +model_fault=$(2)" > $(MT2_SELFTEST)/$(1)_$(2).log 2>&1; \
		grep "BENCH FAIL" $(MT2_SELFTEST)/$(1)_$(2).log | head -3; \
		if grep -Eq "BENCH FAIL $(3)" $(MT2_SELFTEST)/$(1)_$(2).log; then \
			echo "mt2-bench-selftest: +model_fault=$(2) in +test=$(1) was caught"; \
		else echo "mt2-bench-selftest: +model_fault=$(2) in +test=$(1) was not caught"; exit 1; fi
endef

mt2-bench-selftest:
	$(call mt2_fault,swap,history,[0-9]+ codes around the swap boundaries differ)
	$(call mt2_fault,learn,memory_tap_learned,pass through the loop with memory: weight)
	$(call mt2_fault,learn,memory_tap_applied,learned memory tap active: [0-9]+ codes)
