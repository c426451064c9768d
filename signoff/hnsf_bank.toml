include = "signoff/hnsf_bank.limits.toml"
design = "designs/hnsf_bank.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/hnsf_sram_fault_pkg.sv", "tb/models/fakeram_256x64.v"]
