# CLOCK TREE
# Internal latency of both partitions' trees, in ps at the slow corner without derates:
# the plan's 200 ps. The bank's gated branches set the floor: the conflict queue's gate,
# moved up to the root, lands near 220 ps on placement estimates with SLVT buffers. A
# shorter tree is padded at its root.
export FLOW_CLOCK_LATENCY = 200

# REPAIR
# The hold margin covers what the routed and extracted partition loses against the
# placement and global-route estimates (7.5 ps in the bank, 4.6 ps in the ingress), and
# the 4 to 6 ps that a partition's paths lose in flat timing against the partition alone.
export FLOW_SETUP_MARGIN = 10
export FLOW_HOLD_MARGIN = 15
