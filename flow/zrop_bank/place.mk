# FLOORPLAN
export FLOW_UTILIZATION = 0.54
# With the chains ordered by clock leaf, the bank's cells grew 6% from the scan netlist
# to the clock-tree stage (1,915 to 2,025 um2).
export FLOW_GROWTH = 0.06

# PLACEMENT
# A partition routes on M2 to M6, under the top's M7 signals and M8/M9 supply.
export MAX_ROUTING_LAYER = M6
export FLOW_PLACE_DENSITY = 0.60

# SCAN
export FLOW_SCAN_CHAINS = clk_core:2

include flow/zrop_bank/route.mk
