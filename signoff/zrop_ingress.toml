include = "signoff/zrop_ingress.limits.toml"
name = "zrop_ingress-$stage"
design = "designs/zrop_ingress.json"

# The layout checks read the routed database. CI gives them the placed one (-D stage=placed),
# and open items listed for the routed one do not cover it.
[vars]
stage = "final"

[files]
synth = "build/zrop_ingress/1_synth.v"
odb = "build/zrop_ingress/$stage.odb"
gds = "build/zrop_ingress/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zrop_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_ingress.shift.sdc"]

# MACROS
# The bench builds the whole design, banks and their SRAMs included.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# PORT BUDGETS
# Derived in Port Budgets. The hit ports run straight to the top's hit pins, and every
# other port meets a top station register across the channel.
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every level has the same scan ports, and the ingress has no reset synchronizer or SRAM for scan_mode to bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by place after global placement"

[power]
workload = "test=workload"
