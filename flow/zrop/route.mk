# CLOCK TREE
# The partitions' trees are built to this internal latency. The top's flops are clocked
# that much after the partition clock pins, and the routed partitions' views give the
# figure once they carry it.
export FLOW_PARTITION_LATENCY = 200

# REPAIR
export FLOW_SETUP_MARGIN = 10
export FLOW_HOLD_MARGIN = 20

# STREAM
# The SRAMs inside the banks ship no layout.
export GDS_ALLOW_EMPTY = fake.*
