# OWN SIMULATIONS
# Short checks that signoff does not make: uncontended latency and the four-state reset state.

RTL_FILES := rtl/zrop_pkg.sv $(filter-out rtl/zrop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MODEL := rtl/sim/fakeregfile_128x64.sv
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OWN_DIR := build/own
own_run = taskset -c $(own_checks_cpus)

.PHONY: latency latency-bad reset-x reset-x-bad

$(OWN_DIR)/latency/Vlatency_tb: tests/latency_tb.sv $(RTL_FILES) $(SRAM_MODEL)
	@mkdir -p $(@D)
	$(own_run) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps -j 4 \
	  --top-module latency_tb -Mdir $(@D) $(RTL_FILES) $(SRAM_MODEL) $(KIT_SEQ_MODEL) tests/latency_tb.sv >$(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

latency: $(OWN_DIR)/latency/Vlatency_tb
	$(own_run) $< | tee $(OWN_DIR)/latency/run.log
	grep -q '^LATENCY PASS' $(OWN_DIR)/latency/run.log

# The same run held to 10 cycles must fail, which shows that the check can fail.
latency-bad: $(OWN_DIR)/latency/Vlatency_tb
	! $(own_run) $< +limit=10 | tee $(OWN_DIR)/latency/bad.log | grep -q '^LATENCY PASS'
	grep -q '^LATENCY FAIL' $(OWN_DIR)/latency/bad.log

# RESET STATE
# The kit's cell models supply the clock gate. Icarus says sorry for the kit's
# edge paths with ifnone, which only carry timing, and for constant selects in
# always_comb, which only widen the sensitivity. Any other sorry fails the build.
RESET_X_FLAGS := -g2012 -gsupported-assertions -s reset_x_tb
RESET_X_SOURCES = $(RTL_FILES) $(SRAM_MODEL) $(KIT_SEQ_MODEL) tests/reset_x_tb.sv
RESET_X_KNOWN_SORRY := ifnone with an edge-sensitive path\|constant selects in always_\* processes

$(OWN_DIR)/reset_x/%.vvp: tests/reset_x_tb.sv $(RTL_FILES) $(SRAM_MODEL)
	@mkdir -p $(@D)
	iverilog $(RESET_X_FLAGS) $(if $(filter bad,$*),-DRESET_X_BAD) -o $@ $(RESET_X_SOURCES) > $@.log 2>&1 \
	  || { grep -i 'error\|sorry' $@.log; rm -f $@; exit 1; }
	@! grep 'sorry' $@.log | grep -v '$(RESET_X_KNOWN_SORRY)' || { rm -f $@; echo "Icarus skipped a construct"; exit 1; }

# A run that has not ended after a minute fails, and so does an RTL assertion.
reset-x: $(OWN_DIR)/reset_x/good.vvp
	timeout 60 $(own_run) vvp -n $< > $(OWN_DIR)/reset_x/run.log 2>&1; \
	  code=$$?; cat $(OWN_DIR)/reset_x/run.log; \
	  [ $$code -eq 0 ] || { echo "vvp ended with code $$code"; exit 1; }
	@! grep -q '^ERROR' $(OWN_DIR)/reset_x/run.log || { echo "an RTL assertion failed"; exit 1; }
	grep -q '^RESET-X PASS' $(OWN_DIR)/reset_x/run.log

# Bank 2's input buffer is kept out of reset, so its ready and what follows from
# it keep their unknown start. The run must end and fail on that bank alone.
reset-x-bad: $(OWN_DIR)/reset_x/bad.vvp
	@timeout 60 $(own_run) vvp -n $< > $(OWN_DIR)/reset_x/bad.log 2>&1; \
	  code=$$?; [ $$code -eq 0 ] || { tail -5 $(OWN_DIR)/reset_x/bad.log; echo "vvp ended with code $$code"; exit 1; }
	@grep '^unknown\|^RESET-X' $(OWN_DIR)/reset_x/bad.log | head -3
	@grep -q '^RESET-X FAIL' $(OWN_DIR)/reset_x/bad.log || { echo "reset_x_tb passed an unreset ready"; exit 1; }
	@! grep '^unknown' $(OWN_DIR)/reset_x/bad.log | grep -qv 'u_bank2' || \
	  { echo "reset_x_tb failed on another level"; exit 1; }
	@echo "reset_x_tb failed the unreset ready, as it must"

# RESET ASSERTION AT THE PORTS
# Each patch in tests/cases/reset_edge/ puts one port gate back on the
# synchronizer output or on a later reset, in a copy of the RTL. The run on
# that copy must end and fail in the gate's own domain alone.
RESET_EDGE_DIR := $(OWN_DIR)/reset_edge
RESET_EDGE_CASES := $(basename $(notdir $(wildcard tests/cases/reset_edge/*.patch)))
RESET_EDGE_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -j 2 --top-module reset_edge_tb

.PHONY: reset-edge reset-edge-bad

$(RESET_EDGE_DIR)/good/Vreset_edge_tb: tests/reset_edge_tb.sv $(RTL_FILES) $(SRAM_MODEL)
	@mkdir -p $(@D)
	$(own_run) verilator $(RESET_EDGE_FLAGS) -Mdir $(@D) $(RTL_FILES) $(SRAM_MODEL) $(KIT_SEQ_MODEL) $< \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(RESET_EDGE_DIR)/%/Vreset_edge_tb: tests/cases/reset_edge/%.patch tests/reset_edge_tb.sv $(RTL_FILES) $(SRAM_MODEL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch --batch --fuzz=0 -p1 -d $(@D) < $< > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	$(own_run) verilator $(RESET_EDGE_FLAGS) -Mdir $(@D) $(patsubst rtl/%,$(@D)/rtl/%,$(RTL_FILES) $(SRAM_MODEL)) \
	  $(KIT_SEQ_MODEL) tests/reset_edge_tb.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# A run that has not ended after 30 s fails, and so does an RTL assertion.
reset-edge: $(RESET_EDGE_DIR)/good/Vreset_edge_tb
	@timeout 30 $(own_run) $< > $(RESET_EDGE_DIR)/good/run.log 2>&1; \
	  code=$$?; grep '^RESET-EDGE' $(RESET_EDGE_DIR)/good/run.log; \
	  [ $$code -eq 0 ] || { tail -5 $(RESET_EDGE_DIR)/good/run.log; echo "reset_edge_tb ended with code $$code"; exit 1; }
	@! grep -q '^RESET-EDGE FAIL' $(RESET_EDGE_DIR)/good/run.log
	@grep -q '^RESET-EDGE PASS [0-9]* trials$$' $(RESET_EDGE_DIR)/good/run.log

reset-edge-bad: $(foreach case,$(RESET_EDGE_CASES),$(RESET_EDGE_DIR)/$(case)/Vreset_edge_tb)
	@[ -n "$(RESET_EDGE_CASES)" ] || { echo "tests/cases/reset_edge holds no patch"; exit 1; }
	@for case in $(RESET_EDGE_CASES); do \
	  domain=$${case%%_*}; log=$(RESET_EDGE_DIR)/$$case/run.log; \
	  timeout 30 $(own_run) $(RESET_EDGE_DIR)/$$case/Vreset_edge_tb > $$log 2>&1; \
	  code=$$?; [ $$code -eq 0 ] || { tail -5 $$log; echo "$$case: reset_edge_tb ended with code $$code"; exit 1; }; \
	  grep '^RESET-EDGE FAIL' $$log | head -4 | sed "s/^/$$case: /"; \
	  grep -q "^RESET-EDGE FAIL $$domain:" $$log || { echo "$$case: reset_edge_tb passed the $$domain gate"; exit 1; }; \
	  ! grep '^RESET-EDGE FAIL [a-z]*:' $$log | grep -qv "^RESET-EDGE FAIL $$domain:" || \
	    { echo "$$case: reset_edge_tb failed outside the $$domain domain"; exit 1; }; \
	  echo "$$case: reset_edge_tb failed, as it must"; \
	done
