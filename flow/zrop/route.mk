# CLOCK TREE
# The partitions' trees are built to this internal latency. The top's flops are clocked
# that much after the partition clock pins, and the routed partitions' views give the
# figure once they carry it.
export FLOW_PARTITION_LATENCY = 200

# REPAIR
export FLOW_SETUP_MARGIN = 10
# The top's 5,300 flops sit on a deeper tree than the partitions' (about 440 ps), and a
# scan path from QN to the next SI has 29 ps of delay at FF, so with 20 ps of margin
# nearly every chain link needed a buffer (7,358 at the clock-tree stage). 10 ps leaves
# 3,453. The routed bank's fast-corner hold read 18.0 ps in the flow's final report and
# in sign-off alike, so the margin has only placement-to-route changes to cover.
export FLOW_HOLD_MARGIN = 10
export FLOW_HOLD_BUFFER_PERCENT = 30

# STREAM
# The SRAMs inside the banks ship no layout.
export GDS_ALLOW_EMPTY = fake.*
