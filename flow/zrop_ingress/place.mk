# FLOORPLAN
export FLOW_UTILIZATION = 0.52
# The routed ingress grew 6% from the scan netlist (4,632 to 4,907 um2), and 15% left it at
# 47.7% utilization.
export FLOW_GROWTH = 0.06

# The top's north row, beside bank 0, sets the height. The row runs from the mid
# street at y = 167.04 um to 2.16 um below the die's north edge.
export FLOW_HEIGHT = 142.5

# PLACEMENT
# A partition routes on M2 to M6, under the top's M7 signals and M8/M9 supply.
export MAX_ROUTING_LAYER = M6
export FLOW_PLACE_DENSITY = 0.60

# SCAN
export FLOW_SCAN_CHAINS = clk_core:3

include flow/zrop_ingress/route.mk
