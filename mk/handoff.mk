# SETTINGS
handoff_levels := zrop_bank zrop_ingress zrop
handoff_out := build/handoff
handoff_threads := 4
handoff_corners := slow typ fast
handoff_modes := func shift

# The sessions run as the flow's do, but with four threads and their logs kept apart from
# the level's own.
handoff_run = $(call flow_run,$(1),$(2),$(3)) HANDOFF_DIR=$(handoff_out)/$(1) \
	LOG_DIR=$(handoff_out)/logs/$(1) REPORTS_DIR=$(handoff_out)/logs/$(1) NUM_CORES=$(handoff_threads)

handoff_abstract = build/$(1)/$(1).lef $(foreach corner,$(handoff_corners),build/$(1)/$(1)_$(corner).lib)
handoff_files = $(addprefix $(handoff_out)/$(1)/$(1),.gds .lef $(foreach corner,$(handoff_corners),_$(corner).lib) \
	.v .lvs.v .spef $(foreach mode,$(handoff_modes),.$(mode).sdc)) $(handoff_out)/$(1)/MANIFEST

# VIEWS
# A partition's abstract is copied from the flow. The top writes its own, a corner in each
# session, because with several corners loaded every view gets the slow clock-to-output.
handoff_copy_views = cp $(call handoff_abstract,$(1)) $(handoff_out)/$(1)/

define handoff_write_views
$(call handoff_run,$(1),handoff_timing.tcl,timing_slow) FLOW_CORNERS=slow
$(call handoff_run,$(1),handoff_timing.tcl,timing_typ) FLOW_CORNERS=typ
$(call handoff_run,$(1),handoff_timing.tcl,timing_fast) FLOW_CORNERS=fast
endef

handoff_partition = $(filter $(1),$(flow_partitions))
handoff_views = $(if $(call handoff_partition,$(1)),$(call handoff_copy_views,$(1)),$(call handoff_write_views,$(1)))
handoff_reads = $(if $(call handoff_partition,$(1)),$(call handoff_abstract,$(1)),\
	$(foreach partition,$(flow_partitions),$(call handoff_abstract,$(partition))))

# LEVELS
# Like a flow stage, a level's handoff is made again only when the content of what it reads
# changes. The constraints source the sign-off tool's port-budget procedures, so those count.
define handoff_level
$(handoff_out)/$(1).hash: flow-always build/$(1)/final.odb build/$(1)/final.spef build/$(1)/final.v \
		build/$(1)/final.gds $(call handoff_reads,$(1)) $(foreach mode,$(handoff_modes),constraints/$(1).$(mode).sdc) \
		/opt/signoff/sdc.tcl $$(flow_inputs_$(1)) flow/scripts/clock_arrivals.tcl flow/scripts/handoff_timing.tcl \
		flow/scripts/handoff_constraints.tcl flow/scripts/handoff_netlist.tcl scripts/handoff_manifest.py
	$$(call flow_hash)

$(call handoff_files,$(1)) &: $(handoff_out)/$(1).hash
	rm -rf $(handoff_out)/$(1) $(handoff_out)/logs/$(1)
	mkdir -p $(handoff_out)/$(1) $(handoff_out)/logs/$(1)
	cp build/$(1)/final.gds $(handoff_out)/$(1)/$(1).gds
	cp build/$(1)/final.v $(handoff_out)/$(1)/$(1).v
	cp build/$(1)/final.spef $(handoff_out)/$(1)/$(1).spef
	$$(call handoff_views,$(1))
	$(call handoff_run,$(1),handoff_netlist.tcl,netlist)
	$(call handoff_run,$(1),handoff_constraints.tcl,constraints_func) HANDOFF_MODE=func FLOW_CORNERS='$(handoff_corners)'
	$(call handoff_run,$(1),handoff_constraints.tcl,constraints_shift) HANDOFF_MODE=shift FLOW_CORNERS='$(handoff_corners)'
	python3 scripts/handoff_manifest.py $(1) $(if $(call handoff_partition,$(1)),,--partitions $(flow_partitions))

.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_files,$(1))
	@for file in $$^; do test -s $$$$file || { echo "$$$$file is missing or empty"; exit 1; }; done
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(handoff_levels))

# RELEASE 1.2
# The patched top gets the same views as release 1.1's, written from its own database, beside
# the partitions' of release 1.1.
handoff_eco := $(handoff_out)/zrop-eco
handoff_eco_run = $(call handoff_run,zrop,$(1),$(2)) HANDOFF_DIR=$(handoff_eco) HANDOFF_SOURCE=$(eco_top)/final \
	LOG_DIR=$(handoff_out)/logs/zrop-eco REPORTS_DIR=$(handoff_out)/logs/zrop-eco
handoff_eco_files := $(subst $(handoff_out)/zrop/,$(handoff_eco)/,$(call handoff_files,zrop))

$(handoff_out)/zrop-eco.hash: flow-always $(eco_top)/final.odb $(eco_top)/final.spef $(eco_top)/final.v $(eco_top)/final.gds \
		$(call handoff_reads,zrop) $(foreach mode,$(handoff_modes),constraints/zrop.$(mode).sdc) \
		/opt/signoff/sdc.tcl $(flow_inputs_zrop) flow/scripts/clock_arrivals.tcl flow/scripts/handoff_timing.tcl \
		flow/scripts/handoff_constraints.tcl flow/scripts/handoff_netlist.tcl scripts/handoff_manifest.py
	$(call flow_hash)

$(handoff_eco_files) &: $(handoff_out)/zrop-eco.hash
	rm -rf $(handoff_eco) $(handoff_out)/logs/zrop-eco
	mkdir -p $(handoff_eco) $(handoff_out)/logs/zrop-eco
	cp $(eco_top)/final.gds $(handoff_eco)/zrop.gds
	cp $(eco_top)/final.v $(handoff_eco)/zrop.v
	cp $(eco_top)/final.spef $(handoff_eco)/zrop.spef
	$(call handoff_eco_run,handoff_timing.tcl,timing_slow) FLOW_CORNERS=slow
	$(call handoff_eco_run,handoff_timing.tcl,timing_typ) FLOW_CORNERS=typ
	$(call handoff_eco_run,handoff_timing.tcl,timing_fast) FLOW_CORNERS=fast
	$(call handoff_eco_run,handoff_netlist.tcl,netlist)
	$(call handoff_eco_run,handoff_constraints.tcl,constraints_func) HANDOFF_MODE=func FLOW_CORNERS='$(handoff_corners)'
	$(call handoff_eco_run,handoff_constraints.tcl,constraints_shift) HANDOFF_MODE=shift FLOW_CORNERS='$(handoff_corners)'
	python3 scripts/handoff_manifest.py zrop --folder $(handoff_eco) --source $(eco_top)/final --partitions $(flow_partitions)

.PHONY: handoff-eco
handoff-eco: $(handoff_eco_files)
	@for file in $^; do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done

handoff: handoff-eco
