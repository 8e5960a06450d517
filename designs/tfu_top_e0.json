{
  "top": "tfu_top",
  "files": [
    "build/e0/rtl/tfu_clock_gate.sv",
    "build/e0/rtl/tfu_memory_clock_gate.sv",
    "build/e0/rtl/tfu_ram_256x32.sv",
    "build/e0/rtl/tfu_rf_32x46.sv",
    "build/e0/rtl/tfu_rf_64x64.sv",
    "build/e0/rtl/tfu_fifo.sv",
    "build/e0/rtl/tfu_credit.sv",
    "build/e0/rtl/tfu_log2_table.sv",
    "build/e0/rtl/tfu_lod.sv",
    "build/e0/rtl/tfu_addr_edge.sv",
    "build/e0/rtl/tfu_addr.sv",
    "build/e0/rtl/tfu_slice_front.sv",
    "build/e0/rtl/tfu_lerp8.sv",
    "build/e0/rtl/tfu_lerp.sv",
    "build/e0/rtl/tfu_filter.sv",
    "build/e0/rtl/tfu_slice_tag.sv",
    "build/e0/rtl/tfu_slice_queue.sv",
    "build/e0/rtl/tfu_slice_texel.sv",
    "build/e0/rtl/tfu_slice.sv",
    "build/e0/rtl/tfu_sync.sv",
    "build/e0/rtl/tfu_ram_256x128.sv",
    "build/e0/rtl/tfu_ram_64x256.sv",
    "build/e0/rtl/tfu_top_fifo.sv",
    "build/e0/rtl/tfu_top_rr_arbiter.sv",
    "build/e0/rtl/tfu_top_reset.sv",
    "build/e0/rtl/tfu_top_reg_port.sv",
    "build/e0/rtl/tfu_top_reg_bridge.sv",
    "build/e0/rtl/tfu_top_regs.sv",
    "build/e0/rtl/tfu_top_intake.sv",
    "build/e0/rtl/tfu_top_dist.sv",
    "build/e0/rtl/tfu_top_slots.sv",
    "build/e0/rtl/tfu_top_miss.sv",
    "build/e0/rtl/tfu_top_fill.sv",
    "build/e0/rtl/tfu_top_out_stage.sv",
    "build/e0/rtl/tfu_top_return.sv",
    "build/e0/rtl/tfu_top_bvh.sv",
    "build/e0/rtl/tfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "tfu_tb",
    "files": [
      "tb/tfu_tb_hits.sv",
      "tb/tfu_tb_l2.sv",
      "tb/tfu_tb_host.sv",
      "tb/tfu_tb_scoreboard.sv",
      "tb/tfu_tb_bvh.sv",
      "tb/tfu_tb_reset_check.sv",
      "tb/tfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=tiles",
      "+test=backpressure",
      "+test=registers",
      "+test=desc_errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bvh"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tfu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "tfu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tfu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
