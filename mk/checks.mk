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
signoff-only: $(addprefix signoff-only-,$(checks_levels))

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

# A bank with its SRAMs turned outward, a port on the north edge, wrong settings and a
# chain of a missing flop. Every item must fail, and the target fails if one passes.
checks_bad := tests/cases/floorplan
check-floorplan-bad:
	@mkdir -p $(checks_out)
	@! $(checks_openroad) scripts/check_floorplan.py zrop_bank --def $(checks_bad)/zrop_bank_bad.def \
		--settings $(checks_bad)/zrop_bank_bad.mk --chains $(checks_bad)/zrop_bank_bad_chains.tsv \
		--pending /dev/null > $(checks_out)/floorplan_bad.log 2>&1 || \
		(cat $(checks_out)/floorplan_bad.log; echo "check_floorplan.py passed a bad floorplan"; exit 1)
	@grep '^FAIL\|^PASS' $(checks_out)/floorplan_bad.log
	@for item in utilization pins macros chains layers; do \
		grep -q "^FAIL  $$item" $(checks_out)/floorplan_bad.log || \
			{ echo "check_floorplan.py did not fail $$item on the bad floorplan"; exit 1; }; \
	done
	@echo "check_floorplan.py failed the bad floorplan on every item, as it must"

# CI
# Sources, the own simulations and the bank's placement run side by side, and each signoff run and each flow level
# takes four threads. Every step runs, so that one failure does not hide another.
ci:
	$(MAKE) --no-print-directory --keep-going -j $(checks_jobs) ci-steps

ci-steps: signoff-only early placed-zrop_bank check-floorplan-zrop_bank check-floorplan-bad \
	latency latency-bad reset-x reset-x-bad reset-edge reset-edge-bad
