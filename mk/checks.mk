# SETTINGS
checks_levels := zrop_bank zrop_ingress zrop
checks_out := build/checks
checks_threads := 4
checks_jobs := 4
checks_openroad := openroad -python -no_splash -exit

# CI places only the bank. The ingress and the top are held to their constraints on their
# synthesized netlists.
checks_early_zrop_bank := build/zrop_bank/placed.odb
checks_early_zrop_ingress := build/zrop_ingress/1_synth.v
checks_early_zrop := build/zrop/1_synth.v

.PHONY: ci ci-steps signoff-only early check-floorplan check-floorplan-bad

# SIGNOFF ON THE SOURCES
signoff-only: $(addprefix signoff-only-,$(checks_levels)) signoff-only-zrop_eco

# Release 1.2's top is judged on the patched copy of the sources.
signoff-only-zrop_eco: build/eco/src/design.json

signoff-only-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(checks_threads) --out $(checks_out)/only/$*

# EARLY CONSTRAINT RUNS
early: $(addprefix early-,$(checks_levels))

early-zrop_bank: $(checks_early_zrop_bank)
early-zrop_ingress: $(checks_early_zrop_ingress)
early-zrop: $(checks_early_zrop)

early-%:
	signoff run signoff/$*.toml --early $(checks_early_$*) -j $(checks_threads) --out $(checks_out)/early/$*

# PLACED LAYOUT
# Legal placement, legal macros and every supply pin on the grid, judged by sign-off's own
# checks on the placed database.
placed-%: build/%/placed.odb
	signoff run signoff/$*.toml --only placement,macros,grid -D stage=placed -j $(checks_threads) \
		--out $(checks_out)/placed/$*

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(addprefix check-floorplan-,$(checks_levels)) check-floorplan-bad

check-floorplan-%: build/%/placed.odb build/%/scan_chains.tsv
	$(checks_openroad) scripts/check_floorplan.py $*

# Each bad case must fail, and fail for its own reasons alone. The bank turns its SRAMs outward,
# puts a port on the north edge, carries wrong settings and a chain of 1,351 flops. The top in
# the 1.1 arrangement brings clk_core in below bank 2 and spreads its core chains over one to
# three flops. The top in the 1.0 arrangement fails on the arrangement alone.
checks_bad := tests/cases/floorplan
checks_bad_log = $(checks_out)/floorplan_bad_$(1).log
checks_bad_run = ! $(checks_openroad) scripts/check_floorplan.py $(2) --pending /dev/null > $(checks_bad_log) 2>&1 || \
	{ cat $(checks_bad_log); echo "check_floorplan.py passed the bad $(1) case"; exit 1; }
checks_bad_expect = grep -q $(2) $(checks_bad_log) || { grep '^FAIL\|^PASS' $(checks_bad_log); \
	echo "check_floorplan.py on the bad $(1) case gave no line $(2)"; exit 1; }

check-floorplan-bad:
	@mkdir -p $(checks_out)
	@$(call checks_bad_run,bank,zrop_bank --def $(checks_bad)/zrop_bank_bad.def \
		--settings $(checks_bad)/zrop_bank_bad.mk --chains $(checks_bad)/zrop_bank_bad_chains.tsv)
	@grep '^FAIL\|^PASS' $(call checks_bad_log,bank)
	@$(call checks_bad_expect,bank,'^FAIL  utilization .*FLOW_UTILIZATION is 0.60')
	@$(call checks_bad_expect,bank,'^FAIL  pins .*hit_valid on north')
	@$(call checks_bad_expect,bank,'^FAIL  macros .*turns its pins away from the spine')
	@$(call checks_bad_expect,bank,'^FAIL  chains .*chain 0 holds 1351 flops')
	@$(call checks_bad_expect,bank,'^FAIL  layers .*MAX_ROUTING_LAYER is M7')
	@$(call checks_bad_expect,bank,'^CHECK FLOORPLAN zrop_bank: 0 passed. 5 failed$$')
	@$(call checks_bad_run,clock,zrop --def $(checks_bad)/zrop_clock_bad.def --lef $(checks_bad)/zrop_partitions.lef \
		--settings $(checks_bad)/zrop_top.mk --chains $(checks_bad)/zrop_clock_bad_chains.tsv)
	@grep '^FAIL\|^PASS' $(call checks_bad_log,clock)
	@$(call checks_bad_expect,clock,'^FAIL  pins .* 1 misplaced: clk_core at x = .* not below the hub')
	@$(call checks_bad_expect,clock,'^FAIL  chains .*the clk_core chains hold 1 to 3 flops')
	@$(call checks_bad_expect,clock,'^CHECK FLOORPLAN zrop: 6 passed. 2 failed$$')
	@$(call checks_bad_run,rows,zrop --def $(checks_bad)/zrop_rows_bad.def --lef $(checks_bad)/zrop_partitions.lef \
		--settings $(checks_bad)/zrop_top.mk --chains $(checks_bad)/zrop_rows_bad_chains.tsv)
	@grep '^FAIL\|^PASS' $(call checks_bad_log,rows)
	@$(call checks_bad_expect,rows,'^FAIL  arrangement .*the south row holds u_bank1.* not the ingress and two banks')
	@$(call checks_bad_expect,rows,'^FAIL  arrangement .*the north row holds u_ingress.* not two banks')
	@$(call checks_bad_expect,rows,'^CHECK FLOORPLAN zrop: 7 passed. 1 failed$$')
	@echo "check_floorplan.py failed every bad case for its own reasons, as it must"

# CI
# Sources, the own simulations and the bank's placement run side by side, and each signoff run and each flow level
# takes four threads. Every step runs, so that one failure does not hide another.
ci:
	$(MAKE) --no-print-directory --keep-going -j $(checks_jobs) ci-steps

ci-steps: signoff-only early placed-zrop_bank check-floorplan-zrop_bank check-floorplan-bad \
	latency latency-bad reset-x reset-x-bad reset-edge reset-edge-bad throughput throughput-bad
