include = "signoff/zrop.limits.toml"
name = "zrop-$stage"
design = "design.json"
patience = 3

# The layout checks read the routed database. CI gives them the placed one (-D stage=placed),
# and open items listed for the routed one do not cover it.
[vars]
stage = "final"

[files]
synth = "build/zrop/1_synth.v"
odb = "build/zrop/$stage.odb"
gds = "build/zrop/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zrop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "zrop_bank"
lef = "build/zrop_bank/zrop_bank.lef"
gds = "build/zrop_bank/final.gds"
lib = { slow = "build/zrop_bank/zrop_bank_slow.lib", typical = "build/zrop_bank/zrop_bank_typ.lib", fast = "build/zrop_bank/zrop_bank_fast.lib" }

[[macro]]
name = "zrop_ingress"
lef = "build/zrop_ingress/zrop_ingress.lef"
gds = "build/zrop_ingress/final.gds"
lib = { slow = "build/zrop_ingress/zrop_ingress_slow.lib", typical = "build/zrop_ingress/zrop_ingress_typ.lib", fast = "build/zrop_ingress/zrop_ingress_fast.lib" }

# SCAN OUTPUTS AND UNTIMED PORTS
# In function mode scan_out takes the budget of the readout beside it on the south edge. Clocks and
# resets take the drivers and loads of every other port.
[[timing.port]]
name = "*"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["req", "ack", "core_rst_n"]
reason = "the handshake's req into the core, its ack and the core's reset state into the ring, each through two flops without reset"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data", "response_error", "response_data"]
reason = "the request and response words are held while req or ack is high and are taken only once the synchronized req or ack has risen"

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

[[coverage.exclude]]
module = "zrop_reset_sync"
text = ["scan_mode ? rst_async_n : release_stage2"]
reason = "scan_mode is held at 0 in function mode, and the scan shift simulation drives the bypass"

[[coverage.exclude]]
module = "zrop_ring_node"
text = ["if (!ack_sync) begin"]
reason = "the core drops ack within three core cycles of req falling, less than one ring cycle, so a new request never finds an old ack still high at these clock periods"

[power]
workload = "test=workload"
