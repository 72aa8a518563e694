# SETTINGS
signoff_levels := zrop_bank zrop_ingress zrop zrop_eco
signoff_partitions := zrop_bank zrop_ingress
signoff_threads := 4
# The two tops run side by side after the partitions, and DRC is most of each run.
signoff_threads_zrop := 7
signoff_threads_zrop_eco := 7
signoff_out := build/signoff
signoff_folder_zrop_eco := zrop-eco-final

.PHONY: signoff signoff-build signoff-runs

# WHOLE RUN
# Every level of release 1.1 and then release 1.2's ECO are rebuilt to GDS and judged by the
# sign-off command, then by the project's own scripts on both tops. The two partitions are judged side by side, and the own simulations run beside
# them; the own timing and target checks read the sign-off runs' parasitics and reports, so
# they come last. Every step runs, so that one failure does not hide another.
signoff:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory -j 3 --keep-going signoff-runs own-signoff-sim own-signoff-eco-sim; runs=$$?; \
		$(MAKE) --no-print-directory --keep-going own-signoff-timing own-signoff-eco-timing; own=$$?; \
		test $$runs -eq 0 && test $$own -eq 0

# Release 1.2's top is laid out on release 1.1's partitions.
signoff-build:
	$(MAKE) --no-print-directory -j 2 final abstract eco-top

signoff-runs: $(addprefix signoff-run-,$(signoff_levels))

# The top's IR drop takes each partition's power from that partition's own run, so the
# partitions are judged first.
signoff-run-zrop signoff-run-zrop_eco: $(addprefix signoff-run-,$(signoff_partitions))

# Each run writes its figures to runs/signoff.csv, so that the table follows the last whole run.
define signoff_level
.PHONY: signoff-run-$(1)
signoff-run-$(1):
	signoff run signoff/$(1).toml -j $(or $(signoff_threads_$(1)),$(signoff_threads)) \
		--out $(signoff_out)/$(or $(signoff_folder_$(1)),$(1)-final) --record
endef

$(foreach level,$(signoff_levels),$(eval $(call signoff_level,$(level))))
