# CLOCK TREE
# Internal latency of both partitions' trees, in ps at the slow corner without derates.
# The bank's gated branches set it: the conflict queue's gate lands near 255 ps on
# placement estimates even moved up to the root. A shorter tree is padded at its root.
export FLOW_CLOCK_LATENCY = 240

# REPAIR
export FLOW_SETUP_MARGIN = 10
export FLOW_HOLD_MARGIN = 20

# STREAM
# The SRAM ships no layout.
export GDS_ALLOW_EMPTY = fake.*
