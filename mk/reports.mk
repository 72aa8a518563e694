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
