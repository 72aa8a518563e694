kind = "block"
kit = "asap7"
cells = 20000                       # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% a rail; each partition keeps 1%

[power]
corner = "SS"                       # targets stand at SS, 0.63 V, 100 C

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176                # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176                   # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0                     # 250 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "readout_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_hits_per_kcycle"    # FIGURE hits_per_kcycle: hits accepted in 1,000 steady cycles of the workload
min = 4000

[[goal]]
figure = "die_area_um2"             # the L's bounding box from the partitions, 12 um streets and the hub: 84,888 um2 at RTL freeze
max = 85700
