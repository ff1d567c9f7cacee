# Release netlist check

NETLIST_FIGURE := flow/kalinite_dpd_release_1v3.netlist
NETLIST_SYNTH ?= $(WORK_HOME)/results/asap7/kalinite_dpd/base/1_2_yosys.v
NETLIST_CHECK_DIR ?= build/netlist_check
NETLIST_FIGURE_SCRIPT = python3 scripts/netlist_figure.py --check $(NETLIST_FIGURE)

.PHONY: netlist-check netlist-check-selftest netlist-synthesized

# Stop unless the one-tap slice's synthesized netlist is there
netlist-synthesized:
	@if [ "$(or $(PRODUCT),kalinite_dpd)" != kalinite_dpd ]; then \
		echo "FAIL netlist-check: the release figure is the one-tap slice's, not $(PRODUCT)'s"; exit 1; fi
	@if [ ! -f $(NETLIST_SYNTH) ]; then \
		echo "FAIL netlist-check: no netlist at $(NETLIST_SYNTH), which make synth writes"; exit 1; fi

# Compare the synthesized one-tap slice with release 1.3
netlist-check: netlist-synthesized
	@$(NETLIST_FIGURE_SCRIPT) $(NETLIST_SYNTH)

# The same check on a copy with one flop's D pin moved to the D net of another flop, which must fail
# on the digest alone. The netlist as synthesized must pass first, so that the rewired pin is the
# only difference the check can see.
netlist-check-selftest: netlist-synthesized
	@mkdir -p $(NETLIST_CHECK_DIR)
	@echo "netlist-check-selftest: checking the netlist as synthesized"
	@$(NETLIST_FIGURE_SCRIPT) $(NETLIST_SYNTH) > $(NETLIST_CHECK_DIR)/unchanged.log 2>&1 || { \
		cat $(NETLIST_CHECK_DIR)/unchanged.log; \
		echo "netlist-check-selftest: the netlist already differs from the release figure"; exit 1; }
	@echo "netlist-check-selftest: rewiring one flop in a copy"
	@awk -v copy=$(NETLIST_CHECK_DIR)/rewired.v '/^  [A-Za-z_][A-Za-z0-9_$$]* +[^ ]+ +\($$/ { cell = $$2 } \
		/^    \.D\(/ && !done { \
			net = $$0; sub(/^    \.D\(/, "", net); sub(/\),?$$/, "", net); \
			if (first == "") first = net; \
			else if (net != first) { \
				print "netlist-check-selftest: " cell " pin D moved from " net " to " first; \
				sub(/\(.*\)/, "(" first ")"); done = 1 } } \
		{ print > copy }' $(NETLIST_SYNTH)
	@if cmp -s $(NETLIST_SYNTH) $(NETLIST_CHECK_DIR)/rewired.v; then \
		echo "netlist-check-selftest: the copy was not changed"; exit 1; fi
	@$(NETLIST_FIGURE_SCRIPT) $(NETLIST_CHECK_DIR)/rewired.v > $(NETLIST_CHECK_DIR)/rewired.log 2>&1; status=$$?; \
		cat $(NETLIST_CHECK_DIR)/rewired.log; \
		if [ $$status -ne 0 ] && grep -q "^  FAIL  digest" $(NETLIST_CHECK_DIR)/rewired.log && \
			! grep -Eq "^  FAIL  (module|cells|wires|cell )" $(NETLIST_CHECK_DIR)/rewired.log; then \
			echo "netlist-check-selftest: the rewired pin was caught"; \
		else echo "netlist-check-selftest: the rewired pin was not caught for the expected reason"; exit 1; fi
