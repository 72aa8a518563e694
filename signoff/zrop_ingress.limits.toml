kind = "block"
kit = "asap7"
cells = 40000                       # twice the estimate of 20,000 at 16 window entries

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3% a rail; the top keeps 2%

[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"             # the outline at 52% utilization: 9,651 um2 at RTL freeze
max = 9750
