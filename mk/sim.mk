# SETTINGS
sim_period_ns := 1.176
sim_build := build/tb
sim_threads := 2
sim_rtl = rtl/zrop_pkg.sv $(filter-out rtl/zrop_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/sim/*.sv))
sim_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim_bench := tb/zrop_tb.sv
sim_cases = $(sort $(wildcard tests/cases/*.hex))

# The kit's cell file is read as a library, so only the clock gate that the RTL uses is elaborated.
# RTL assertions are compiled in, and a failing one ends its run.
sim_flags := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	-Wno-TIMESCALEMOD --top-module zrop_tb -j $(sim_threads)

.PHONY: sim cases

# BUILD
$(sim_build)/obj/Vzrop_tb: $(sim_rtl) $(sim_bench) mk/sim.mk
	@mkdir -p $(sim_build)
	verilator $(sim_flags) -Mdir $(sim_build)/obj $(sim_rtl) $(sim_bench) -v $(sim_cells) \
		> $(sim_build)/verilator.log 2>&1 || (tail -40 $(sim_build)/verilator.log; exit 1)

# RUNS
# The runs are the bench's plusargs in design.json, named as sign-off names them. A run passes on BENCH PASS
# as its last line of its own, without BENCH FAIL; Verilator's closing report lines begin with "- " and are
# skipped.
sim: $(sim_build)/obj/Vzrop_tb $(sim_cases)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(sim_build)/runs.txt || exit 1; \
	failed=""; total=0; \
	while read -r plusargs; do \
		run=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
		log=$(sim_build)/$$run.log; \
		start=$$(date +%s.%N); \
		timeout 120 $(sim_build)/obj/Vzrop_tb $$plusargs +period_ns=$(sim_period_ns) < /dev/null > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			result=PASS; \
		else \
			result=FAIL; failed="$$failed $$run"; \
		fi; \
		printf '%-32s %6.2f s  %s  %s\n' $$run $$seconds $$result "$$(grep -h '^FIGURE' $$log)"; \
	done < $(sim_build)/runs.txt; \
	printf '%-32s %6.2f s\n' total $$total; \
	if [ -z "$$(cat $(sim_build)/runs.txt)" ]; then echo "design.json lists no bench runs"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(sim_build))"; exit 1; fi

# CASES
cases:
	python3 model/zrop_ref.py tests/cases
