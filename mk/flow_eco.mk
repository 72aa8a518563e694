# RELEASE 1.2: THE READOUT STALL COUNTER AS A FUNCTIONAL ECO
# The frozen sources build release 1.1. The patches in eco/ change a copy of them under
# build/eco/src: the RTL, the reference model and the testbench. The copy's cases are made
# again by the copy's model, and the copy's design file points every bench run at them.

# SETTINGS
eco_src := build/eco/src
eco_patches := $(sort $(wildcard eco/*.patch))
eco_frozen := design.json $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv model/*.py tests/cases/*.hex))

.PHONY: eco-src

# The copy's design file names the copy's files, and gives every bench run the copy's cases.
eco_design_filter := .files |= map("\($$src)/\(.)") | .bench.files |= map("\($$src)/\(.)") \
	| .bench.data |= map("\($$src)/\(.)") | .model = "\($$src)/\(.model)" \
	| .bench.plusargs |= map("\(.) +cases=\($$src)/tests/cases")

# COPY OF THE SOURCES
# The copy is made again whenever a patch or a frozen source changes in content.
build/eco/src.hash: flow-always $(eco_frozen) $(eco_patches) mk/flow_eco.mk
	$(call flow_hash)

$(eco_src)/design.json: build/eco/src.hash
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	cp --parents -r $(filter-out design.json,$(eco_frozen)) $(eco_src)/
	@test -n "$(eco_patches)" || { echo "eco/ holds no patch"; exit 1; }
	for patch in $(eco_patches); do patch -p1 --no-backup-if-mismatch -d $(eco_src) < $$patch || exit 1; done
	cd $(eco_src) && python3 model/zrop_ref.py tests/cases > /dev/null
	jq --arg src $(eco_src) '$(eco_design_filter)' design.json > $@.new
	mv $@.new $@

eco-src: $(eco_src)/design.json

# SYNTHESIS OF THE COPY
# The copy's top is synthesized as the release's was, partitions as black boxes. Its netlist
# is the reference for equivalence and gives the ECO its new cells.
eco_orfs = mkdir -p build/flow-scratch && flock build/flow-scratch/slot-1.lock \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/zrop/config.mk WORK_HOME=build/eco/orfs LOG_DIR=build/eco/logs \
	REPORTS_DIR=build/eco/reports NUM_CORES=$(flow_threads_zrop) DONT_USE_CELLS='$(flow_dont_use)' \
	VERILOG_FILES="$(shell jq -r '.files[]' design.json | sed 's|^|$(eco_src)/|')"

# The hash takes in the copy's RTL, which exists only once the copy is made.
build/eco/1_synth.hash: flow-always $(eco_src)/design.json constraints/zrop.func.sdc flow/common.mk \
		flow/zrop/config.mk $(flow_synth_scripts_zrop)
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out flow-always $(eco_src)/design.json,$^) $$(jq -r '.files[]' $(eco_src)/design.json) \
		&& echo '$(flow_dont_use)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco_orfs_results := build/eco/orfs/results/asap7/zrop/base

build/eco/1_synth.v build/eco/1_synth.sdc &: build/eco/1_synth.hash
	$(eco_orfs) clean_synth
	$(eco_orfs) $(eco_orfs_results)/1_2_yosys.v
	cp $(eco_orfs_results)/1_2_yosys.sdc build/eco/1_synth.sdc
	cp $(eco_orfs_results)/1_2_yosys.v build/eco/1_synth.v

.PHONY: synth-eco
synth-eco: build/eco/1_synth.v

# ECO STAGES ON RELEASE 1.1'S ROUTED TOP
# The cones of the new registers come from the copy's synthesis, the state that loads the
# response words from the release's netlist. Each stage saves its database, and reruns when
# the content of its inputs changes.
eco_run = $(call flow_orfs,zrop) LOG_DIR=build/eco/logs REPORTS_DIR=build/eco/reports \
	run RUN_SCRIPT=flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2)
eco_inputs := $(flow_inputs_zrop) $(wildcard flow/zrop/route.mk)

build/eco/cones.hash: flow-always build/eco/1_synth.v build/zrop/final.odb $(eco_inputs) flow/scripts/eco_cones.tcl
	$(call flow_hash)

build/eco/cones.tcl: build/eco/cones.hash
	$(call eco_run,eco_cones.tcl,eco_1_cones)

build/eco/access_state.tcl: build/zrop/final.v rtl/zrop_pkg.sv scripts/eco_access_state.py scripts/netlist.py \
		scripts/cell_models.py
	python3 scripts/eco_access_state.py build/zrop/final.v rtl/zrop_pkg.sv $@

build/eco/eco_1_logic.hash: flow-always build/eco/cones.tcl build/eco/access_state.tcl build/zrop/final.odb \
		build/zrop/scan_chains_cts.tsv $(eco_inputs) flow/scripts/eco_logic.tcl flow/scripts/clock_arrivals.tcl
	$(call flow_hash)

build/eco/eco_1_logic.odb build/eco/scan_chains.tsv build/eco/fill.tcl &: build/eco/eco_1_logic.hash
	$(call eco_run,eco_logic.tcl,eco_2_logic)

build/eco/eco_2_routed.hash: flow-always build/eco/eco_1_logic.odb $(eco_inputs) flow/scripts/eco_route.tcl \
		flow/scripts/eco_procs.tcl flow/scripts/eco.tcl flow/scripts/clock_arrivals.tcl \
		$(foreach partition,$(flow_partitions),build/$(partition)/$(partition)_latency.rpt)
	$(call flow_hash)

build/eco/eco_2_routed.odb build/eco/eco_routed.spef &: build/eco/eco_2_routed.hash
	$(call eco_run,eco_route.tcl,eco_3_route) FLOW_CORNERS='slow fast'

build/eco/eco_3_repaired.hash: flow-always build/eco/eco_2_routed.odb build/eco/eco_routed.spef $(eco_inputs) \
		flow/scripts/eco_repair.tcl flow/scripts/eco_procs.tcl flow/scripts/eco.tcl flow/scripts/clock_arrivals.tcl \
		$(foreach partition,$(flow_partitions),build/$(partition)/$(partition)_latency.rpt)
	$(call flow_hash)

build/eco/eco_3_repaired.odb: build/eco/eco_3_repaired.hash
	$(call eco_run,eco_repair.tcl,eco_4_repair) FLOW_CORNERS='slow fast'

build/eco/eco.hash: flow-always build/eco/eco_3_repaired.odb build/eco/fill.tcl $(eco_inputs) \
		flow/scripts/eco_final.tcl flow/scripts/clock_arrivals.tcl
	$(call flow_hash)

build/eco/eco.odb build/eco/eco.def build/eco/eco.v build/eco/eco.spef &: build/eco/eco.hash
	$(call eco_run,eco_final.tcl,eco_5_final) FLOW_CORNERS='slow fast'

build/eco/eco_stream.hash: flow-always build/eco/eco.def $(eco_inputs) flow/scripts/eco_stream.tcl \
		$(foreach partition,$(flow_partitions),build/$(partition)/final.gds)
	$(call flow_hash)

build/eco/eco.gds: build/eco/eco_stream.hash
	$(call eco_run,eco_stream.tcl,eco_6_stream)

.PHONY: eco
eco: build/eco/eco.odb build/eco/eco.gds
