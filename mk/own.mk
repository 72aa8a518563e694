# OWN SIMULATIONS
# Short checks that signoff does not make: uncontended latency and the four-state reset state.

RTL_FILES := rtl/zrop_pkg.sv $(filter-out rtl/zrop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MODEL := rtl/sim/fakeregfile_128x64.sv
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OWN_DIR := build/own

.PHONY: latency latency-bad reset-x

$(OWN_DIR)/latency/Vlatency_tb: tests/latency_tb.sv $(RTL_FILES) $(SRAM_MODEL)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps -j 4 \
	  --top-module latency_tb -Mdir $(@D) $(RTL_FILES) $(SRAM_MODEL) $(KIT_SEQ_MODEL) tests/latency_tb.sv >$(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

latency: $(OWN_DIR)/latency/Vlatency_tb
	$< | tee $(OWN_DIR)/latency/run.log
	grep -q '^LATENCY PASS' $(OWN_DIR)/latency/run.log

# The same run held to 10 cycles must fail, which shows that the check can fail.
latency-bad: $(OWN_DIR)/latency/Vlatency_tb
	! $< +limit=10 | tee $(OWN_DIR)/latency/bad.log | grep -q '^LATENCY PASS'
	grep -q '^LATENCY FAIL' $(OWN_DIR)/latency/bad.log

reset-x: tests/reset_x_tb.sv $(RTL_FILES) $(SRAM_MODEL)
	@mkdir -p $(OWN_DIR)/reset_x
	iverilog -g2012 -gsupported-assertions -o $(OWN_DIR)/reset_x/sim -s reset_x_tb $(RTL_FILES) $(SRAM_MODEL) $(KIT_SEQ_MODEL) tests/reset_x_tb.sv
	vvp -n $(OWN_DIR)/reset_x/sim | tee $(OWN_DIR)/reset_x/run.log
	grep -q '^RESET-X PASS' $(OWN_DIR)/reset_x/run.log
