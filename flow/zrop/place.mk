# PLACEMENT
export MAX_ROUTING_LAYER = M7
export FLOW_PLACE_DENSITY = 0.60

# SCAN
export FLOW_SCAN_CHAINS = clk_core:4 clk_ring:1
