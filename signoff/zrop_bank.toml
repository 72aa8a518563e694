include = "signoff/zrop_bank.limits.toml"
name = "zrop_bank-$stage"
design = "designs/zrop_bank.json"

# The layout checks read the routed database. CI gives them the placed one (-D stage=placed),
# and open items listed for the routed one do not cover it.
[vars]
stage = "final"

[files]
synth = "build/zrop_bank/1_synth.v"
odb = "build/zrop_bank/$stage.odb"
gds = "build/zrop_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zrop_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_bank.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# PORT BUDGETS
# Derived in Port Budgets. Every port meets a top station register across the channel.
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
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by place after global placement"

# COVERAGE
[[coverage.exclude]]
module = "zrop_conflict_queue"
text = ["full ? ready : free_slot"]
reason = "the sample of every waiting entry is in a different one of the four in-flight stages and at most one entry is ready, so the queue holds at most five of its eight entries and is never full"

[power]
workload = "test=workload"
