# CELL BREAKDOWN
# Placed cells of the routed levels by kind, counted flat. The databases are read where they
# lie and are not made prerequisites, so the target never starts a flow stage.
reports_dir := build/reports

.PHONY: cell-breakdown cell-breakdown-bad

cell-breakdown:
	openroad -python -no_splash -exit scripts/cell_breakdown.py --out $(reports_dir)/cell_breakdown.txt

# Without its hold class the table leaves every hold buffer unclassified, so the run must fail.
cell-breakdown-bad:
	@mkdir -p $(reports_dir)
	@! openroad -python -no_splash -exit scripts/cell_breakdown.py --without "hold buffers" \
	  --out $(reports_dir)/cell_breakdown_bad.txt > $(reports_dir)/cell_breakdown_bad.log 2>&1 || \
	  { cat $(reports_dir)/cell_breakdown_bad.log; echo "cell_breakdown.py passed a table without hold buffers"; exit 1; }
	@grep '^BREAKDOWN error\|^  hold' $(reports_dir)/cell_breakdown_bad.log | head -4
	@grep -q '^BREAKDOWN error: .* match no class' $(reports_dir)/cell_breakdown_bad.log || \
	  { echo "cell_breakdown.py did not fail for the unclassified cells"; exit 1; }
	@echo "cell_breakdown.py failed on a table without hold buffers, as it must"

# WORST PATHS
# Three worst setup paths at SS and hold paths at FF of each level's last sign-off run, read from
# the run's own reports. Nothing is rebuilt and no sign-off is started.
worst_paths_scratch := $(reports_dir)/worst-paths-bad

.PHONY: worst-paths worst-paths-bad

worst-paths:
	python3 scripts/worst_paths.py --out $(reports_dir)/worst_paths.txt

# The scratch tree links to the real runs, except the bank's functional setup report, which is cut
# after the data arrival time of its last path. The run must fail on that path, not skip it.
worst-paths-bad:
	@rm -rf $(worst_paths_scratch) && mkdir -p $(worst_paths_scratch)/build/signoff
	@for level in zrop_bank zrop_ingress zrop; do \
	  mkdir -p $(worst_paths_scratch)/build/signoff/$$level-final && \
	  ln -s $(abspath build/signoff/$$level-final/report.json) $(worst_paths_scratch)/build/signoff/$$level-final/ && \
	  cp -rs $(abspath build/signoff/$$level-final/timing) $(worst_paths_scratch)/build/signoff/$$level-final/ || exit 1; \
	done
	@report=build/signoff/zrop_bank-final/timing/func/SS/setup.rpt; \
	  cut=$$(grep -n 'data arrival time' $$report | tail -2 | head -1 | cut -d: -f1); \
	  test -n "$$cut" || { echo "$$report holds no path to cut"; exit 1; }; \
	  rm $(worst_paths_scratch)/$$report && head -n $$cut $$report > $(worst_paths_scratch)/$$report
	@! python3 scripts/worst_paths.py --root $(worst_paths_scratch) --out $(worst_paths_scratch)/worst_paths.txt \
	  > $(worst_paths_scratch)/run.log 2>&1 || \
	  { cat $(worst_paths_scratch)/run.log; echo "worst_paths.py passed a report cut short"; exit 1; }
	@cat $(worst_paths_scratch)/run.log
	@grep -q "^WORST error: the path at .*setup.rpt:[0-9]* ends without its 'data required time' line" \
	  $(worst_paths_scratch)/run.log || { echo "worst_paths.py did not fail for the cut path"; exit 1; }
	@echo "worst_paths.py failed on a report cut short, as it must"
