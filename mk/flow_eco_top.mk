# RELEASE 1.2: THE PATCHED TOP, LAID OUT AGAIN
# The copy's top is taken through the top's flow on release 1.1's partitions. The stage
# scripts find their files under build/DESIGN from the folder they run in, so the top runs
# in a workspace of its own whose build/zrop is the new top and whose partition folders
# are links to the release's.

# SETTINGS
eco_top_space := build/eco-top
eco_top := $(eco_top_space)/build/zrop
eco_top_sources := flow constraints scripts
eco_top_builds := zrop_bank zrop_ingress eco flow-scratch

# Slot 2 is the ingress's, which is routed before the top starts.
eco_top_orfs = mkdir -p build/flow-scratch && cd $(eco_top_space) && flock build/flow-scratch/slot-2.lock \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/zrop/config.mk WORK_HOME=build/zrop/orfs \
	LOG_DIR=build/zrop/logs REPORTS_DIR=build/zrop/reports \
	NUM_CORES=$(flow_threads_zrop) DONT_USE_CELLS='$(flow_dont_use)'
eco_top_run = $(eco_top_orfs) run RUN_SCRIPT=flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2)
eco_top_inputs := $(flow_inputs_zrop)
eco_top_route_inputs := $(flow_route_inputs_zrop)
eco_top_views := $(foreach partition,$(flow_partitions),build/$(partition)/$(partition).lef \
	build/$(partition)/$(partition)_slow.lib build/$(partition)/$(partition)_typ.lib \
	build/$(partition)/$(partition)_fast.lib build/$(partition)/$(partition)_latency.rpt)

# WORKSPACE
$(eco_top_space)/design.json: $(eco_src)/design.json
	mkdir -p $(eco_top) build/flow-scratch
	for link in $(eco_top_sources); do ln -sfn $(CURDIR)/$$link $(eco_top_space)/$$link || exit 1; done
	for link in $(eco_top_builds); do ln -sfn ../../$$link $(eco_top_space)/build/$$link || exit 1; done
	ln -sfn ../../zrop $(eco_top_space)/build/zrop-release
	ln -sfn ../eco/src/design.json $@

# SYNTHESIS
# The copy's synthesis is the one that gives the equivalence reference.
$(eco_top)/1_synth.v $(eco_top)/1_synth.sdc &: build/eco/1_synth.v build/eco/1_synth.sdc $(eco_top_space)/design.json
	cp build/eco/1_synth.v $(eco_top)/1_synth.v
	cp build/eco/1_synth.sdc $(eco_top)/1_synth.sdc

# STAGES
# The same scripts as the release's top, each stage rerun when the content of its inputs changes.
$(eco_top)/2_floorplan.hash: flow-always $(eco_top)/1_synth.v $(eco_top_inputs) $(eco_top_views) \
		flow/scripts/floorplan_common.tcl flow/scripts/floorplan_zrop.tcl
	$(call flow_hash)

$(eco_top)/2_floorplan.odb: $(eco_top)/2_floorplan.hash
	$(call eco_top_run,floorplan_zrop.tcl,2_floorplan)

$(eco_top)/3_pdn.hash: flow-always $(eco_top)/2_floorplan.odb $(eco_top_inputs) flow/scripts/pdn_zrop.tcl
	$(call flow_hash)

$(eco_top)/3_pdn.odb: $(eco_top)/3_pdn.hash
	$(call eco_top_run,pdn_zrop.tcl,3_pdn)

$(eco_top)/4_1_scan.hash: flow-always $(eco_top)/3_pdn.odb $(eco_top_inputs) flow/scripts/scan_swap.tcl
	$(call flow_hash)

$(eco_top)/4_1_scan.odb: $(eco_top)/4_1_scan.hash
	$(call eco_top_run,scan_swap.tcl,4_1_scan)

# The pins keep release 1.1's places, which the chip's floorplan holds.
$(eco_top)/4_2_gpl.hash: flow-always $(eco_top)/4_1_scan.odb $(eco_top)/1_synth.sdc $(eco_top_inputs) \
		flow/scripts/global_place_frozen_pins.tcl build/zrop/final.odb
	$(call flow_hash)

$(eco_top)/4_2_gpl.odb: $(eco_top)/4_2_gpl.hash
	$(call eco_top_run,global_place_frozen_pins.tcl,4_2_gpl) FLOW_FROZEN_PINS=build/zrop-release/final.odb

$(eco_top)/4_3_stitch.hash: flow-always $(eco_top)/4_2_gpl.odb $(eco_top)/1_synth.sdc $(eco_top_inputs) \
		flow/scripts/scan_stitch.tcl
	$(call flow_hash)

$(eco_top)/4_3_stitch.odb $(eco_top)/scan_chains.tsv &: $(eco_top)/4_3_stitch.hash
	$(call eco_top_run,scan_stitch.tcl,4_3_stitch)

$(eco_top)/placed.hash: flow-always $(eco_top)/4_3_stitch.odb $(eco_top)/1_synth.sdc $(eco_top_inputs) \
		flow/scripts/detail_place.tcl
	$(call flow_hash)

$(eco_top)/placed.odb: $(eco_top)/placed.hash
	$(call eco_top_run,detail_place.tcl,4_4_detail_place)

$(eco_top)/5_cts.hash: flow-always $(eco_top)/placed.odb $(eco_top)/1_synth.sdc $(eco_top_route_inputs) \
		$(eco_top)/scan_chains.tsv flow/scripts/scan_reorder.tcl flow/scripts/clock_tree.tcl \
		flow/scripts/clock_balance.tcl flow/scripts/cts_zrop.tcl
	$(call flow_hash)

$(eco_top)/5_cts.odb $(eco_top)/scan_chains_cts.tsv &: $(eco_top)/5_cts.hash
	$(call eco_top_run,clock_tree.tcl,5_cts) FLOW_CORNERS='slow fast'

$(eco_top)/6_grt.hash: flow-always $(eco_top)/5_cts.odb $(eco_top)/1_synth.sdc $(eco_top_route_inputs) \
		flow/scripts/global_route.tcl flow/scripts/grt_zrop.tcl
	$(call flow_hash)

$(eco_top)/6_grt.odb: $(eco_top)/6_grt.hash
	$(call eco_top_run,global_route.tcl,6_grt) FLOW_CORNERS='slow fast'

$(eco_top)/7_route.hash: flow-always $(eco_top)/6_grt.odb $(eco_top)/1_synth.sdc $(eco_top_route_inputs) \
		flow/scripts/detail_route.tcl
	$(call flow_hash)

$(eco_top)/7_route.odb: $(eco_top)/7_route.hash
	$(call eco_top_run,detail_route.tcl,7_route)

$(eco_top)/final.hash: flow-always $(eco_top)/7_route.odb $(eco_top)/1_synth.sdc $(eco_top_route_inputs) \
		flow/scripts/final.tcl flow/scripts/eco.tcl flow/scripts/final_zrop.tcl
	$(call flow_hash)

$(eco_top)/final.odb $(eco_top)/final.def $(eco_top)/final.v $(eco_top)/final.spef &: $(eco_top)/final.hash
	$(call eco_top_run,final.tcl,8_final) FLOW_CORNERS='slow fast'

$(eco_top)/9_stream.hash: flow-always $(eco_top)/final.def $(eco_top_inputs) flow/scripts/stream.tcl \
		$(foreach partition,$(flow_partitions),build/$(partition)/final.gds)
	$(call flow_hash)

$(eco_top)/final.gds: $(eco_top)/9_stream.hash
	$(call eco_top_run,stream.tcl,9_stream)

.PHONY: eco-top place-eco-top route-eco-top
place-eco-top: $(eco_top)/placed.odb
route-eco-top: $(eco_top)/7_route.odb
eco-top: $(eco_top)/final.odb $(eco_top)/final.gds
