{
  "top": "thebe_tce",
  "files": [
    "build/thebe_tce_eco1/src/rtl/tce_pkg.sv",
    "build/thebe_tce_eco1/src/rtl/tce_clock_gate.sv",
    "build/thebe_tce_eco1/src/rtl/tce_sync.sv",
    "build/thebe_tce_eco1/src/rtl/tce_reset_sync.sv",
    "build/thebe_tce_eco1/src/rtl/tce_sram_64x64.sv",
    "build/thebe_tce_eco1/src/rtl/tce_sram_32x46.sv",
    "build/thebe_tce_eco1/src/rtl/tce_tile_buffer.sv",
    "build/thebe_tce_eco1/src/rtl/tce_cand_banks.sv",
    "build/thebe_tce_eco1/src/rtl/tce_ingress.sv",
    "build/thebe_tce_eco1/src/rtl/tce_cluster.sv",
    "build/thebe_tce_eco1/src/rtl/tce_search_seq.sv",
    "build/thebe_tce_eco1/src/rtl/tce_lane.sv",
    "build/thebe_tce_eco1/src/rtl/tce_compare.sv",
    "build/thebe_tce_eco1/src/rtl/tce_planar.sv",
    "build/thebe_tce_eco1/src/rtl/tce_packer.sv",
    "build/thebe_tce_eco1/src/rtl/tce_bist.sv",
    "build/thebe_tce_eco1/src/rtl/tce_csr.sv",
    "build/thebe_tce_eco1/src/rtl/tce_reg_if.sv",
    "build/thebe_tce_eco1/src/rtl/thebe_tce.sv"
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
      "build/thebe_tce_eco1/src/tb/tce_tb.sv"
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
      "+test=short",
      "+test=hold"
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
