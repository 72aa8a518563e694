# SETTINGS
own_checks_levels := zrop_bank zrop_ingress zrop
# zrop_eco stands for release 1.2's top on release 1.1's partitions, with results of its own.
own_checks_top ?= zrop
own_checks_eco_out := build/own-checks-eco
own_checks_out := $(if $(filter zrop_eco,$(own_checks_top)),$(own_checks_eco_out),build/own-checks)
own_checks_threads := 4
own_checks_cases := tests/cases/own
# Empty takes each level's routed database where it has one, else its placed one.
own_checks_stage ?=
own_checks_stage_flag = $(if $(own_checks_stage),--stage $(own_checks_stage))
# Four threads, pinned to their own cores.
own_checks_cpus ?= 8-11
own_checks_run = taskset -c $(own_checks_cpus)

.PHONY: own-signoff own-signoff-sim own-signoff-timing own-checks-all-bad scan-shift scan-shift-bad flat-timing flat-timing-bad insertion-report \
	insertion-report-bad own-checks own-checks-bad own-signoff-eco own-signoff-eco-sim own-signoff-eco-timing own-sim-eco \
	own-checks-eco-all-bad check-floorplan-zrop_eco check-floorplan-zrop_eco-bad

# SCAN SHIFT
scan-shift: $(addprefix scan-shift-,$(own_checks_levels))

scan-shift-%:
	$(own_checks_run) python3 scripts/scan_shift.py $* $(own_checks_stage_flag) --out $(own_checks_out)/scan/$*

# Two flops of the level's first chain exchange their scan inputs, which closes a loop and
# shortens the chain. The check must fail on that chain alone.
scan-shift-bad: scan-shift-bad-zrop_ingress

scan-shift-bad-%:
	@mkdir -p $(own_checks_out)/scan-bad/$*
	@! $(own_checks_run) python3 scripts/scan_shift.py $* $(own_checks_stage_flag) --swap $(own_checks_cases)/scan_swap.txt \
		--out $(own_checks_out)/scan-bad/$* > $(own_checks_out)/scan-bad/$*.log 2>&1 || \
		{ cat $(own_checks_out)/scan-bad/$*.log; echo "scan_shift.py passed a broken chain"; exit 1; }
	@grep '^PASS \|^FAIL \|^SCAN-SHIFT\|^broken' $(own_checks_out)/scan-bad/$*.log
	@log=$(own_checks_out)/scan-bad/$*.log; \
		chain=$$(grep -v '^#' $(own_checks_cases)/scan_swap.txt | awk 'NF { print $$1 }'); \
		bit=$$(sed -n "s/^chain    scan_in\[\([0-9]*\)\]: $* chain $$chain, .*/\1/p" $$log); \
		test -n "$$bit" || { echo "scan_shift.py named no scan port for chain $$chain of $*"; exit 1; }; \
		grep -q "^FAIL  scan_in\[$$bit\] .* comes out after" $$log || \
			{ echo "scan_shift.py did not fail the broken chain for its length"; exit 1; }; \
		test $$(grep -c '^FAIL ' $$log) -eq 1 || { echo "scan_shift.py failed more than the broken chain"; exit 1; }
	@echo "scan_shift.py failed the broken chain, as it must"

# FLAT TIMING
flat-timing:
	$(own_checks_run) python3 scripts/flat_timing.py --top $(own_checks_top) $(own_checks_stage_flag) \
		--threads $(own_checks_threads) --out $(own_checks_out)/flat/$(own_checks_top)

# Every register-to-register path is bounded to 100 ps after the top's SDC is read, so setup
# must fail in every mode and corner.
flat-timing-bad:
	@mkdir -p $(own_checks_out)/flat-bad
	@! $(own_checks_run) python3 scripts/flat_timing.py --top $(own_checks_top) $(own_checks_stage_flag) \
		--threads $(own_checks_threads) --case $(own_checks_cases)/flat_tight.tcl \
		--out $(own_checks_out)/flat-bad/$(own_checks_top) > $(own_checks_out)/flat-bad/$(own_checks_top).log 2>&1 || \
		{ cat $(own_checks_out)/flat-bad/$(own_checks_top).log; echo "flat_timing.py passed an impossible constraint"; exit 1; }
	@grep '^func \|^shift \|^FLAT-TIMING' $(own_checks_out)/flat-bad/$(own_checks_top).log
	@test $$(grep -c '^\(func\|shift\) .* FAIL .*setup' $(own_checks_out)/flat-bad/$(own_checks_top).log) -eq 4 || \
		{ echo "flat_timing.py did not fail setup in all four sessions"; exit 1; }
	@echo "flat_timing.py failed the impossible constraint, as it must"

# INSERTION DELAY
insertion-report:
	$(own_checks_run) python3 scripts/insertion_report.py --top $(own_checks_top) $(own_checks_stage_flag) \
		--threads $(own_checks_threads) --out $(own_checks_out)/insertion/$(own_checks_top)

# Before the clock tree the report must refuse the ideal clocks. Once the top is routed, every
# late cell delay is raised by half instead, and insertion, skew and partition latency must all fail.
insertion-report-bad:
	@mkdir -p $(own_checks_out)/insertion-bad
	@! $(own_checks_run) python3 scripts/insertion_report.py --top $(own_checks_top) $(own_checks_stage_flag) \
		--threads $(own_checks_threads) --case $(own_checks_cases)/insertion_slow_tree.tcl \
		--out $(own_checks_out)/insertion-bad/$(own_checks_top) > $(own_checks_out)/insertion-bad/$(own_checks_top).log 2>&1 || \
		{ cat $(own_checks_out)/insertion-bad/$(own_checks_top).log; echo "insertion_report.py passed a slow tree"; exit 1; }
	@grep '^INSERTION\|^  insertion\|^  skew' $(own_checks_out)/insertion-bad/$(own_checks_top).log
	@grep -q '^INSERTION FAIL .*\(no clock tree\|insertion, skew and partition latency over the limit\)' \
		$(own_checks_out)/insertion-bad/$(own_checks_top).log || \
		{ echo "insertion_report.py failed the slow tree for another reason"; exit 1; }
	@echo "insertion_report.py failed, as it must"

# OWN TARGETS
own-checks:
	$(own_checks_run) python3 scripts/own_checks.py --top $(own_checks_top) $(own_checks_stage_flag)

# The ingress stands for every level, with every cell on SLVT and a quarter of its cell area in
# hold buffers, and for both partitions' utilization. It is the routed ingress once there is one,
# else the placed one, whose utilization fails for the routing alone as well. The drops add up to
# 3.4% on VDD and 1.8% on VSS, two partitions stand 20 um apart, and the top's die is
# 300 x 300 um. Every check but the VSS drop must fail, utilization on its figure too, and
# the VSS drop must pass.
own_checks_bad := $(own_checks_out)/own-bad
own_checks_bad_source = build/zrop_ingress/$(or $(own_checks_stage),$(if $(wildcard build/zrop_ingress/final.odb),final,placed)).odb
own-checks-bad:
	@mkdir -p $(own_checks_bad)
	@openroad -python -no_splash -exit $(own_checks_cases)/mix_bad.py $(own_checks_bad_source) $(own_checks_bad) \
		> $(own_checks_bad)/mix_bad.log 2>&1 || { cat $(own_checks_bad)/mix_bad.log; exit 1; }
	@! $(own_checks_run) python3 scripts/own_checks.py --top $(own_checks_top) \
		--odb zrop_bank=$(own_checks_bad)/partition.odb --odb zrop_ingress=$(own_checks_bad)/partition.odb \
		--odb zrop=$(own_checks_bad)/top.odb \
		$(foreach level,$(own_checks_levels),--report $(level)=$(own_checks_cases)/ir_bad/$(level).json) \
		--def zrop=$(own_checks_cases)/zrop_channels_bad.def --lef build/zrop_ingress/zrop_ingress.lef \
		> $(own_checks_bad)/own_checks.log 2>&1 || \
		{ cat $(own_checks_bad)/own_checks.log; echo "own_checks.py passed every bad input"; exit 1; }
	@cat $(own_checks_bad)/own_checks.log
	@for item in hold_buffers slvt_cells die_area ir_drop_VDD utilization_bank utilization_ingress channels; do \
		grep -q "^FAIL  $$item " $(own_checks_bad)/own_checks.log || \
			{ echo "own_checks.py did not fail $$item"; exit 1; }; \
	done
	@! grep '^FAIL  utilization_.*the figure alone passes' $(own_checks_bad)/own_checks.log || \
		{ echo "own_checks.py failed utilization only for the stage"; exit 1; }
	@grep -q '^PASS  ir_drop_VSS ' $(own_checks_bad)/own_checks.log || { echo "own_checks.py failed a good VSS drop"; exit 1; }
	@echo "own_checks.py failed every bad input and passed the good one, as it must"

# ALL
# Every check runs, so that one failure does not hide another.
own-signoff:
	$(MAKE) --no-print-directory --keep-going own-signoff-sim own-signoff-timing

own-signoff-sim: latency reset-x scan-shift $(addprefix check-floorplan-,$(own_checks_levels))

own-signoff-timing:
	$(MAKE) --no-print-directory --keep-going flat-timing insertion-report own-checks

own-checks-all-bad:
	$(MAKE) --no-print-directory --keep-going latency-bad reset-x-bad scan-shift-bad flat-timing-bad insertion-report-bad \
		own-checks-bad

# RELEASE 1.2
# The same targets judge the patched top. Its floorplan check reads the routed database and
# the chain table that the clock-tree stage ordered.
own_checks_eco = $(MAKE) --no-print-directory --keep-going own_checks_top=zrop_eco
own_checks_eco_odb := $(eco_top)/final.odb
own_checks_eco_chains := $(eco_top)/scan_chains_cts.tsv
own_checks_eco_floorplan := $(own_checks_eco_out)/floorplan_bad.log

own-signoff-eco:
	$(MAKE) --no-print-directory --keep-going own-signoff-eco-sim own-signoff-eco-timing

own-signoff-eco-sim: own-sim-eco
	$(own_checks_eco) scan-shift-zrop_eco check-floorplan-zrop_eco

# The latency and four-state reset simulations of the patched copy's RTL.
own-sim-eco: $(eco_src)/design.json
	$(MAKE) --no-print-directory --keep-going latency reset-x OWN_DIR=build/own-eco \
		SRAM_MODEL=$(eco_src)/rtl/sim/fakeregfile_128x64.sv \
		RTL_FILES="$(eco_src)/rtl/zrop_pkg.sv $$(ls $(eco_src)/rtl/*.sv | grep -v zrop_pkg | sort | tr '\n' ' ')"

own-signoff-eco-timing:
	$(own_checks_eco) flat-timing insertion-report own-checks

own-checks-eco-all-bad:
	$(own_checks_eco) scan-shift-bad-zrop_eco flat-timing-bad insertion-report-bad own-checks-bad \
		check-floorplan-zrop_eco-bad

check-floorplan-zrop_eco:
	$(checks_openroad) scripts/check_floorplan.py zrop --odb $(own_checks_eco_odb) --chains $(own_checks_eco_chains)

# Release 1.1's chain table names flops and an order that the patched top, placed and stitched
# again, does not have, so the top must fail its chains with it, and nothing else.
check-floorplan-zrop_eco-bad:
	@mkdir -p $(own_checks_eco_out)
	@! $(checks_openroad) scripts/check_floorplan.py zrop --odb $(own_checks_eco_odb) --chains build/zrop/scan_chains_cts.tsv \
		--pending /dev/null > $(own_checks_eco_floorplan) 2>&1 || \
		{ cat $(own_checks_eco_floorplan); echo "check_floorplan.py passed the patched top with release 1.1's chains"; exit 1; }
	@grep '^FAIL\|^PASS\|^CHECK' $(own_checks_eco_floorplan)
	@grep -q '^FAIL  chains ' $(own_checks_eco_floorplan) || \
		{ echo "check_floorplan.py did not fail release 1.1's chains"; exit 1; }
	@! grep '^FAIL' $(own_checks_eco_floorplan) | grep -v '^FAIL  chains ' || \
		{ echo "check_floorplan.py failed the patched top for another reason"; exit 1; }
	@echo "check_floorplan.py failed the patched top with release 1.1's chains, as it must"
