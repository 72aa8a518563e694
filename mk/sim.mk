# SETTINGS
sim_runs := workload random ties backpressure core_reset ring_reset ring tags hazards mixed dense
sim_period_ns := 1.176
sim_build := build/tb
sim_threads := 2
sim_rtl = rtl/zrop_pkg.sv $(filter-out rtl/zrop_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/sim/*.sv))
sim_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim_bench := tb/zrop_tb.sv
sim_cases := $(addprefix tests/cases/,$(addsuffix .hex,$(sim_runs)))

# The kit's cell file is read as a library, so only the clock gate that the RTL uses is elaborated.
sim_flags := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD \
	--top-module zrop_tb -j $(sim_threads)

.PHONY: sim cases

# BUILD
$(sim_build)/obj/Vzrop_tb: $(sim_rtl) $(sim_bench)
	@mkdir -p $(sim_build)
	verilator $(sim_flags) -Mdir $(sim_build)/obj $(sim_rtl) $(sim_bench) -v $(sim_cells) \
		> $(sim_build)/verilator.log 2>&1 || (tail -40 $(sim_build)/verilator.log; exit 1)

# RUNS
# A run passes on BENCH PASS as its last line of its own, without BENCH FAIL; Verilator's closing report
# lines begin with "- " and are skipped.
sim: $(sim_build)/obj/Vzrop_tb $(sim_cases)
	@failed=""; \
	for run in $(sim_runs); do \
		log=$(sim_build)/$$run.log; \
		start=$$(date +%s.%N); \
		timeout 120 $(sim_build)/obj/Vzrop_tb +test=$$run +period_ns=$(sim_period_ns) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			result=PASS; \
		else \
			result=FAIL; failed="$$failed $$run"; \
		fi; \
		printf '%-14s %6.2f s  %s  %s\n' $$run $$seconds $$result "$$(grep -h '^FIGURE' $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(sim_build))"; exit 1; fi

# CASES
cases:
	python3 model/zrop_ref.py tests/cases
