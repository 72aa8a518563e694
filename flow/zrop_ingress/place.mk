# FLOORPLAN
export FLOW_UTILIZATION = 0.52
# With the chains ordered by clock leaf, the ingress's cells grew under 1% from the scan
# netlist to the clock-tree stage (4,639 to 4,666 um2).
export FLOW_GROWTH = 0.01

# The ingress stands in the top's south row beside the banks, so it is no taller than a
# bank, whose height its SRAM columns set.
export FLOW_HEIGHT = 135.0

# The banks of the top's north row, whose lanes leave by the north edge.
export FLOW_NORTH_BANKS = 0 1

# PLACEMENT
# A partition routes on M2 to M6, under the top's M7 signals and M8/M9 supply.
export MAX_ROUTING_LAYER = M6
export FLOW_PLACE_DENSITY = 0.60

# SCAN
export FLOW_SCAN_CHAINS = clk_core:3

include flow/zrop_ingress/route.mk
