{
  "top": "hnsf_top",
  "files": [
    "rtl/common/hnsf_pkg.sv",
    "rtl/common/hnsf_clk_gate.sv",
    "rtl/common/hnsf_rst_sync.sv",
    "rtl/common/hnsf_sync2.sv",
    "rtl/common/hnsf_sram_256x64.sv",
    "rtl/common/hnsf_sram_64x256.sv",
    "rtl/bank/hnsf_bank.sv",
    "rtl/bank/hnsf_bank_bist.sv",
    "rtl/bank/hnsf_bank_clear.sv",
    "rtl/bank/hnsf_bank_plru.sv",
    "rtl/bank/hnsf_bank_update.sv",
    "rtl/bank/hnsf_bank_way_group.sv",
    "rtl/top/hnsf_compack.sv",
    "rtl/top/hnsf_dispatch.sv",
    "rtl/top/hnsf_engine.sv",
    "rtl/top/hnsf_engine_rr_split.sv",
    "rtl/top/hnsf_engine_decode.sv",
    "rtl/top/hnsf_engine_count.sv",
    "rtl/top/hnsf_engine_dat.sv",
    "rtl/top/hnsf_engine_encode.sv",
    "rtl/top/hnsf_engine_err.sv",
    "rtl/top/hnsf_engine_first.sv",
    "rtl/top/hnsf_engine_job.sv",
    "rtl/top/hnsf_engine_rr.sv",
    "rtl/top/hnsf_engine_rsp.sv",
    "rtl/top/hnsf_fanout.sv",
    "rtl/top/hnsf_tt.sv",
    "rtl/top/hnsf_tt_req.sv",
    "rtl/top/hnsf_tt_victim.sv",
    "rtl/top/hnsf_mesh_rx_channel.sv",
    "rtl/top/hnsf_mesh_rx_link.sv",
    "rtl/top/hnsf_mesh_tx_channel.sv",
    "rtl/top/hnsf_mesh_tx_link.sv",
    "rtl/top/hnsf_mesh_if.sv",
    "rtl/top/hnsf_linebuf_bist.sv",
    "rtl/top/hnsf_linebuf.sv",
    "rtl/top/hnsf_bank_clamp.sv",
    "rtl/top/hnsf_pwr_seq.sv",
    "rtl/top/hnsf_err_log.sv",
    "rtl/top/hnsf_ring_node.sv",
    "rtl/top/hnsf_ring_regs.sv",
    "rtl/top/hnsf_ring_xfer.sv",
    "rtl/top/hnsf_ring_cdc.sv",
    "rtl/top/hnsf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hnsf_top_tb",
    "files": [
      "tb/models/hnsf_sram_fault_pkg.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_64x256.v",
      "tb/hnsf_top_ref_pkg.sv",
      "tb/hnsf_top_partner_pkg.sv",
      "tb/hnsf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=power",
      "+test=stash",
      "+test=evict",
      "+test=ordering",
      "+test=bist",
      "+test=parity",
      "+test=ring",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hnsf_top_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "hnsf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hnsf_top/config.mk",
    "sdc": [
      "flow/hnsf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
