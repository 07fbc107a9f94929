{
  "top": "thebe_tce",
  "files": [
    "rtl/tce_pkg.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_sync.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_sram_64x64.sv",
    "rtl/tce_sram_32x46.sv",
    "rtl/tce_tile_buffer.sv",
    "rtl/tce_cand_banks.sv",
    "rtl/tce_ingress.sv",
    "rtl/tce_cluster.sv",
    "rtl/tce_search_seq.sv",
    "rtl/tce_lane.sv",
    "rtl/tce_compare.sv",
    "rtl/tce_planar.sv",
    "rtl/tce_packer.sv",
    "rtl/tce_bist.sv",
    "rtl/tce_csr.sv",
    "rtl/tce_reg_if.sv",
    "rtl/thebe_tce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "tce_tb",
    "files": [
      "tb/models/tce_sim_pkg.sv",
      "tb/tce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=bist_idle",
      "+test=bist_traffic",
      "+test=bist_stall",
      "+test=bist_corrupt",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=ctrl",
      "+test=short"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tce_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/thebe_tce_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
