include = ["signoff/hnsf_top.limits.toml", "signoff/hnsf_top.power.toml"]
design = "design.json"

# the top with its four banks is about four times the bank, whose run takes about 25 minutes
patience = 3

# The routed top is judged on the routed bank's hand-off views. CI's early run
# on the synthesis netlist gives the placed views (-D bank_views=...).
[vars]
bank_views = "build/hnsf_bank/handoff"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/hnsf_sram_fault_pkg.sv", "tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/hnsf_sram_fault_pkg.sv", "tb/models/fakeram_256x64.v"]

[[macro]]
name = "hnsf_bank"
lef = "$bank_views/hnsf_bank.lef"
gds = "$bank_views/hnsf_bank.gds"
lib = { slow = "$bank_views/hnsf_bank_slow.lib", typical = "$bank_views/hnsf_bank_typical.lib", fast = "$bank_views/hnsf_bank_fast.lib" }

[files]
synth = "build/hnsf_top/1_synth.v"
odb = "build/hnsf_top/final.odb"
gds = "build/hnsf_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/hnsf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hnsf_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and chained after placement; the RTL leaves their scan_in unread and ties their scan_out low"

# Ports that the specification gives no budget in functional mode: scan, clocks and
# resets. Scan ports take half the period outside, as the functional SDC writes them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 10 ns: half the period outside on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The peak phase of the workload run (back-to-back stash and snoop traffic, the
# line buffer busy every cycle) is the power window. The supply sources are the
# bump map's, in signoff/hnsf_top.power.toml.
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
