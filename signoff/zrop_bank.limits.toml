kind = "block"
kit = "asap7"
cells = 38000                       # twice the estimate of 19,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3% a rail; the top keeps 2%

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0   # the specification's assumption for each SRAM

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
figure = "die_area_um2"             # the outline at 54% utilization: 61.344 x 135.0 um, 8,281 um2 at RTL freeze
max = 8350
