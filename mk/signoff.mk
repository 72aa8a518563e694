# SETTINGS
signoff_levels := zrop_bank zrop_ingress zrop
signoff_partitions := zrop_bank zrop_ingress
signoff_threads := 4
# The top runs alone after the partitions, and its DRC is most of its run.
signoff_threads_zrop := 8
signoff_out := build/signoff

.PHONY: signoff signoff-build signoff-runs

# WHOLE RUN
# Every level is rebuilt to GDS and judged by the sign-off command, then by the project's own
# scripts. The two partitions are judged side by side, and the own simulations run beside
# them; the own timing and target checks read the sign-off runs' parasitics and reports, so
# they come last. Every step runs, so that one failure does not hide another.
signoff:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory -j 3 --keep-going signoff-runs own-signoff-sim; runs=$$?; \
		$(MAKE) --no-print-directory --keep-going own-signoff-timing; own=$$?; \
		test $$runs -eq 0 && test $$own -eq 0

signoff-build:
	$(MAKE) --no-print-directory -j 2 final abstract

signoff-runs: $(addprefix signoff-run-,$(signoff_levels))

# The top's IR drop takes each partition's power from that partition's own run, so the
# partitions are judged first.
signoff-run-zrop: $(addprefix signoff-run-,$(signoff_partitions))

# Each run writes its figures to runs/signoff.csv, so that the table follows the last whole run.
define signoff_level
.PHONY: signoff-run-$(1)
signoff-run-$(1):
	signoff run signoff/$(1).toml -j $(or $(signoff_threads_$(1)),$(signoff_threads)) --out $(signoff_out)/$(1)-final --record
endef

$(foreach level,$(signoff_levels),$(eval $(call signoff_level,$(level))))
