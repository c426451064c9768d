{
  "top": "hnsf_bank",
  "files": [
    "rtl/common/hnsf_pkg.sv",
    "rtl/common/hnsf_clk_gate.sv",
    "rtl/common/hnsf_sram_256x64.sv",
    "rtl/bank/hnsf_bank_bist.sv",
    "rtl/bank/hnsf_bank_clear.sv",
    "rtl/bank/hnsf_bank_plru.sv",
    "rtl/bank/hnsf_bank_update.sv",
    "rtl/bank/hnsf_bank_way_group.sv",
    "rtl/bank/hnsf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hnsf_bank_tb",
    "files": [
      "tb/models/hnsf_sram_fault_pkg.sv",
      "tb/hnsf_bank_ref_pkg.sv",
      "tb/hnsf_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=evict",
      "+test=parity",
      "+test=sweep",
      "+test=bist",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hnsf_bank_tb.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hnsf_bank/config.mk",
    "sdc": [
      "flow/hnsf_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
