export DESIGN_NAME = zrop
export MAX_ROUTING_LAYER = M7
export FLOW_SCAN_CHAINS = clk_core:4 clk_ring:1
