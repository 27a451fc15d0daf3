{
  "top": "bixbyite_wfs",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/enc_input.sv",
    "rtl/enc_vlift.sv",
    "rtl/enc_hlift.sv",
    "rtl/enc_group.sv",
    "rtl/enc_rate.sv",
    "rtl/enc_pack.sv",
    "rtl/enc_payload.sv",
    "rtl/enc_axi_write.sv",
    "rtl/dec_axi_read.sv",
    "rtl/dec_fetch.sv",
    "rtl/dec_unpack.sv",
    "rtl/dec_hlift.sv",
    "rtl/dec_vlift.sv",
    "rtl/dec_crop.sv",
    "rtl/reg_file.sv",
    "rtl/mbist.sv",
    "rtl/bixbyite_wfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bixbyite_wfs_tb",
    "files": [
      "tb/bixbyite_wfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=cea1080",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=config",
      "+test=bist",
      "+test=bist_fault +fault=stuck",
      "+test=bist_fault +fault=coupling",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=edge_384x10",
      "+test=case +case=lossless_256x4 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=case +case=window_768x12,top_384x10,budget_min_512x4,smooth_1920x4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wfs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enc_cycles_per_precinct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
