# SUSTAINED THROUGHPUT
# Hits a cycle at the ports for streams with and without repeated samples.

THROUGHPUT_DIR := build/own/throughput
THROUGHPUT_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module throughput_tb

.PHONY: throughput throughput-bad

$(THROUGHPUT_DIR)/Vthroughput_tb: tests/throughput_tb.sv $(RTL_FILES) $(SRAM_MODEL)
	@mkdir -p $(@D)
	verilator $(THROUGHPUT_FLAGS) -Mdir $(@D) $(RTL_FILES) $(SRAM_MODEL) $(KIT_SEQ_MODEL) $< \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# A run that has not ended after five minutes fails, and so does an RTL assertion.
throughput: $(THROUGHPUT_DIR)/Vthroughput_tb
	@timeout 300 $< > $(THROUGHPUT_DIR)/run.log 2>&1; \
	  code=$$?; grep '^STREAM\|^THROUGHPUT' $(THROUGHPUT_DIR)/run.log; \
	  [ $$code -eq 0 ] || { tail -5 $(THROUGHPUT_DIR)/run.log; echo "throughput_tb ended with code $$code"; exit 1; }
	@grep -v '^- ' $(THROUGHPUT_DIR)/run.log | tail -1 | grep -q '^THROUGHPUT PASS'

# Held to a repeat distance of 4, the streams that repeat a sample four hits
# later in its bank count as inside the rule, and the run must fail on them.
throughput-bad: $(THROUGHPUT_DIR)/Vthroughput_tb
	@timeout 300 $< +distance=4 > $(THROUGHPUT_DIR)/bad.log 2>&1; \
	  code=$$?; [ $$code -eq 0 ] || { tail -5 $(THROUGHPUT_DIR)/bad.log; echo "throughput_tb ended with code $$code"; exit 1; }
	@grep '^THROUGHPUT' $(THROUGHPUT_DIR)/bad.log | tail -1
	@grep -v '^- ' $(THROUGHPUT_DIR)/bad.log | tail -1 | grep -q '^THROUGHPUT FAIL' || { echo "throughput_tb passed a repeat at distance 4"; exit 1; }
	@echo "throughput_tb failed the distance-4 repeats, as it must"
