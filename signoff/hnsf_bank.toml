include = "signoff/hnsf_bank.limits.toml"
design = "designs/hnsf_bank.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/hnsf_sram_fault_pkg.sv", "tb/models/fakeram_256x64.v"]

[files]
synth = "build/hnsf_bank/1_synth.v"
odb = "build/hnsf_bank/final.odb"
gds = "build/hnsf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/hnsf_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hnsf_bank/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL leaves scan_in unread and ties scan_out low"

# The bank's budgets are the top's choice, since every bank port is a flop: the bank
# keeps 278 ps of the 1,111 ps cycle for its flop, the scan mux and the wire to the
# north edge, and the top has the other 833 ps for the clamp and the channel.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8333]
output_ns = [0.0, 0.8333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 10 ns: half the period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
