flow_default_goal := $(.DEFAULT_GOAL)

# SETTINGS
flow_levels := zrop_bank zrop_ingress zrop
flow_partitions := zrop_bank zrop_ingress
# Four threads a partition, so that both run side by side; eight for the top, whose
# detailed route is the longest stage and runs alone.
flow_threads := 4
flow_threads_zrop := 8

# DFFHQx4 has no scan twin, so it joins the platform's own list.
# The list goes on the ORFS command line because the platform overwrites it.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis hashes the RTL files that design.json lists, not design.json itself, so that an edit
# of the bench's settings there does not rerun it.
flow_rtl := $(shell jq -r '.files[]' design.json)
flow_orfs_results = build/$(1)/orfs/results/asap7/$(1)/base

flow_synth_scripts_zrop := flow/scripts/synth_zrop.tcl

flow_pdn_zrop_bank := pdn_partition.tcl
flow_pdn_zrop_ingress := pdn_partition.tcl
flow_pdn_zrop := pdn_zrop.tcl

# Each level runs in one of two slots, so make -j never runs more than two at once.
flow_slot_zrop_bank := 1
flow_slot_zrop_ingress := 2
flow_slot_zrop := 1

# ORFS runs synthesis, and its run target gives the stage scripts the same environment.
flow_orfs = mkdir -p build/flow-scratch && flock build/flow-scratch/slot-$(flow_slot_$(1)).lock \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1)/orfs \
	LOG_DIR=build/$(1)/logs REPORTS_DIR=build/$(1)/reports \
	NUM_CORES=$(or $(flow_threads_$(1)),$(flow_threads)) DONT_USE_CELLS='$(flow_dont_use)'
flow_run = $(call flow_orfs,$(1)) run RUN_SCRIPT=flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3)

# A stage reruns when the content of its inputs changes, not their dates. Its hash file
# is rewritten only when the hashes differ, and the stage's outputs depend on that file.
define flow_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-always

# STAGES
define flow_level
flow_inputs_$(1) := flow/common.mk flow/$(1)/config.mk flow/$(1)/place.mk flow/scripts/open.tcl

build/$(1)/1_synth.hash: flow-always $(flow_rtl) constraints/$(1).func.sdc flow/common.mk flow/$(1)/config.mk \
		$(flow_synth_scripts_$(1))
	$$(call flow_hash,$(flow_dont_use) $(flow_rtl))

build/$(1)/1_synth.v build/$(1)/1_synth.sdc &: build/$(1)/1_synth.hash
	$(call flow_orfs,$(1)) clean_synth
	$(call flow_orfs,$(1)) $(call flow_orfs_results,$(1))/1_2_yosys.v
	cp $(call flow_orfs_results,$(1))/1_2_yosys.sdc build/$(1)/1_synth.sdc
	cp $(call flow_orfs_results,$(1))/1_2_yosys.v build/$(1)/1_synth.v

build/$(1)/2_floorplan.hash: flow-always build/$(1)/1_synth.v $$(flow_inputs_$(1)) \
		flow/scripts/floorplan_common.tcl flow/scripts/floorplan_$(1).tcl
	$$(call flow_hash)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.hash
	$(call flow_run,$(1),floorplan_$(1).tcl,2_floorplan)

build/$(1)/3_pdn.hash: flow-always build/$(1)/2_floorplan.odb $$(flow_inputs_$(1)) flow/scripts/$(flow_pdn_$(1))
	$$(call flow_hash)

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.hash
	$(call flow_run,$(1),$(flow_pdn_$(1)),3_pdn)

build/$(1)/4_1_scan.hash: flow-always build/$(1)/3_pdn.odb $$(flow_inputs_$(1)) flow/scripts/scan_swap.tcl \
		$(wildcard flow/scripts/scan_$(1).tcl)
	$$(call flow_hash)

build/$(1)/4_1_scan.odb: build/$(1)/4_1_scan.hash
	$(call flow_run,$(1),scan_swap.tcl,4_1_scan)

build/$(1)/4_2_gpl.hash: flow-always build/$(1)/4_1_scan.odb build/$(1)/1_synth.sdc $$(flow_inputs_$(1)) \
		flow/scripts/global_place.tcl flow/scripts/pins_$(1).tcl $(wildcard flow/scripts/gpl_$(1).tcl)
	$$(call flow_hash)

build/$(1)/4_2_gpl.odb: build/$(1)/4_2_gpl.hash
	$(call flow_run,$(1),global_place.tcl,4_2_gpl)

build/$(1)/4_3_stitch.hash: flow-always build/$(1)/4_2_gpl.odb build/$(1)/1_synth.sdc $$(flow_inputs_$(1)) \
		flow/scripts/scan_stitch.tcl $(wildcard flow/scripts/stitch_$(1).tcl)
	$$(call flow_hash)

build/$(1)/4_3_stitch.odb build/$(1)/scan_chains.tsv &: build/$(1)/4_3_stitch.hash
	$(call flow_run,$(1),scan_stitch.tcl,4_3_stitch)

build/$(1)/placed.hash: flow-always build/$(1)/4_3_stitch.odb build/$(1)/1_synth.sdc $$(flow_inputs_$(1)) \
		flow/scripts/detail_place.tcl $(wildcard flow/scripts/place_$(1).tcl)
	$$(call flow_hash)

build/$(1)/placed.odb: build/$(1)/placed.hash
	$(call flow_run,$(1),detail_place.tcl,4_4_detail_place)

build/$(1)/reports/place.hash: flow-always build/$(1)/placed.odb build/$(1)/1_synth.sdc $$(flow_inputs_$(1)) \
		flow/scripts/report_place.tcl
	$$(call flow_hash)

build/$(1)/reports/place_timing.rpt build/$(1)/reports/place_summary.rpt &: build/$(1)/reports/place.hash
	$(call flow_run,$(1),report_place.tcl,4_5_report)

# Stages after placement also read the level's route.mk, where it has one, and time
# both corners.
flow_route_inputs_$(1) := $$(flow_inputs_$(1)) $(wildcard flow/$(1)/route.mk) flow/scripts/clock_arrivals.tcl

build/$(1)/5_cts.hash: flow-always build/$(1)/placed.odb build/$(1)/1_synth.sdc $$(flow_route_inputs_$(1)) \
		build/$(1)/scan_chains.tsv flow/scripts/scan_reorder.tcl flow/scripts/clock_tree.tcl flow/scripts/clock_balance.tcl $(wildcard flow/scripts/cts_$(1).tcl)
	$$(call flow_hash)

build/$(1)/5_cts.odb build/$(1)/scan_chains_cts.tsv &: build/$(1)/5_cts.hash
	$(call flow_run,$(1),clock_tree.tcl,5_cts) FLOW_CORNERS='slow fast'

build/$(1)/6_grt.hash: flow-always build/$(1)/5_cts.odb build/$(1)/1_synth.sdc $$(flow_route_inputs_$(1)) \
		flow/scripts/global_route.tcl $(wildcard flow/scripts/grt_$(1).tcl)
	$$(call flow_hash)

build/$(1)/6_grt.odb: build/$(1)/6_grt.hash
	$(call flow_run,$(1),global_route.tcl,6_grt) FLOW_CORNERS='slow fast'

build/$(1)/7_route.hash: flow-always build/$(1)/6_grt.odb build/$(1)/1_synth.sdc $$(flow_route_inputs_$(1)) \
		flow/scripts/detail_route.tcl $(wildcard flow/scripts/route_$(1).tcl)
	$$(call flow_hash)

build/$(1)/7_route.odb: build/$(1)/7_route.hash
	$(call flow_run,$(1),detail_route.tcl,7_route)

build/$(1)/final.hash: flow-always build/$(1)/7_route.odb build/$(1)/1_synth.sdc $$(flow_route_inputs_$(1)) \
		flow/scripts/final.tcl flow/scripts/eco.tcl $(wildcard flow/scripts/final_$(1).tcl)
	$$(call flow_hash)

build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef &: build/$(1)/final.hash
	$(call flow_run,$(1),final.tcl,8_final) FLOW_CORNERS='slow fast'

build/$(1)/9_stream.hash: flow-always build/$(1)/final.def $$(flow_inputs_$(1)) flow/scripts/stream.tcl
	$$(call flow_hash)

build/$(1)/final.gds: build/$(1)/9_stream.hash
	$(call flow_run,$(1),stream.tcl,9_stream)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/placed.odb build/$(1)/reports/place_timing.rpt
cts-$(1): build/$(1)/5_cts.odb
grt-$(1): build/$(1)/6_grt.odb
route-$(1): build/$(1)/7_route.odb
final-$(1): build/$(1)/final.odb build/$(1)/final.gds
endef

# Abstracts of a routed partition: the LEF, and a Liberty view for each corner written in
# a session of its own, because with several corners loaded every view gets the slow
# clock-to-output.
define flow_abstract
build/$(1)/abstract.hash: flow-always build/$(1)/final.odb build/$(1)/final.spef build/$(1)/1_synth.sdc \
		$$(flow_inputs_$(1)) flow/scripts/abstract.tcl flow/scripts/clock_arrivals.tcl
	$$(call flow_hash)

build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typ.lib build/$(1)/$(1)_fast.lib \
		build/$(1)/$(1)_latency.rpt &: build/$(1)/abstract.hash
	$(call flow_run,$(1),abstract.tcl,5_abstract_slow) FLOW_CORNERS=slow
	$(call flow_run,$(1),abstract.tcl,5_abstract_typ) FLOW_CORNERS=typ
	$(call flow_run,$(1),abstract.tcl,5_abstract_fast) FLOW_CORNERS=fast

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/$(1).lef
endef

$(foreach level,$(flow_levels),$(eval $(call flow_level,$(level))))
$(foreach partition,$(flow_partitions),$(eval $(call flow_abstract,$(partition))))

# The top reads the partitions' abstracts: their LEFs from the floorplan on, their timing
# views from global placement on.
build/zrop/2_floorplan.hash: $(foreach partition,$(flow_partitions),build/$(partition)/$(partition).lef)
build/zrop/4_2_gpl.hash build/zrop/4_3_stitch.hash build/zrop/placed.hash build/zrop/reports/place.hash: \
	$(foreach partition,$(flow_partitions),build/$(partition)/$(partition)_slow.lib)

# The top's final stage aims its flops at the partitions' latency as routed.
build/zrop/final.hash: $(foreach partition,$(flow_partitions),build/$(partition)/$(partition)_latency.rpt)

# The top's stream takes in the partitions' own.
build/zrop/9_stream.hash: $(foreach partition,$(flow_partitions),build/$(partition)/final.gds)

.PHONY: synth floorplan pdn place cts grt route final abstract
synth: $(addprefix synth-,$(flow_levels))
floorplan: $(addprefix floorplan-,$(flow_levels))
pdn: $(addprefix pdn-,$(flow_levels))
place: $(addprefix place-,$(flow_levels))
cts: $(addprefix cts-,$(flow_levels))
grt: $(addprefix grt-,$(flow_levels))
route: $(addprefix route-,$(flow_levels))
final: $(addprefix final-,$(flow_levels))
abstract: $(addprefix abstract-,$(flow_partitions))

ALL_TARGETS += place abstract

.DEFAULT_GOAL := $(flow_default_goal)
