# SETTINGS
budgets_out := build/budgets
# Two single-corner sessions side by side, pinned to four cores at most.
budgets_cpus ?= 8-11
budgets_run = taskset -c $(budgets_cpus)

.PHONY: port-budgets port-budgets-bad

# PORT BUDGETS IN FLAT TIMING
# SS for setup and FF for hold, one session each. The table is copied into doc/ for the port
# budgets note, which includes it.
port-budgets:
	$(budgets_run) python3 scripts/port_budgets.py --threads 2 --out $(budgets_out)
	cp $(budgets_out)/port_budgets_flat.rst doc/port_budgets_flat.rst

# A group that names a port the bank does not have must stop the check before any session.
port-budgets-bad:
	@mkdir -p $(budgets_out)/bad
	@! $(budgets_run) python3 scripts/port_budgets.py --threads 2 --add zrop_bank:readout\ slice:read_dta \
		--out $(budgets_out)/bad > $(budgets_out)/bad/run.log 2>&1 || \
		{ cat $(budgets_out)/bad/run.log; echo "port_budgets.py passed a group without ports"; exit 1; }
	@cat $(budgets_out)/bad/run.log
	@grep -q '^PORT-BUDGETS FAIL: group readout slice of zrop_bank names read_dta, which matches no port' \
		$(budgets_out)/bad/run.log || { echo "port_budgets.py failed for another reason"; exit 1; }
	@echo "port_budgets.py failed the group without ports, as it must"
