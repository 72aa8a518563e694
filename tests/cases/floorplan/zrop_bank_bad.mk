export DESIGN_NAME = zrop_bank
export FLOW_UTILIZATION = 0.60
export MAX_ROUTING_LAYER = M7
export FLOW_SCAN_CHAINS = clk_core:1
