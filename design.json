{
  "top": "sanok_csi",
  "files": [
    "rtl/csi_clock_gate.v",
    "rtl/csi_sync2.v",
    "rtl/csi_reset_sync.v",
    "rtl/csi_stall_decode.v",
    "rtl/csi_llr_pipe.v",
    "rtl/csi_sram_256x128.v",
    "rtl/csi_sram_256x64.v",
    "rtl/csi_regfile_128x64.v",
    "rtl/csi_gold_start.v",
    "rtl/csi_gold_jump.v",
    "rtl/csi_leading_one.v",
    "rtl/csi_recip_rom.v",
    "rtl/csi_entry_rom.v",
    "rtl/csi_entry_class_rom.v",
    "rtl/csi_weight_rom.v",
    "rtl/csi_select_best.v",
    "rtl/csi_add_select.v",
    "rtl/csi_compress.v",
    "rtl/csi_multiply.v",
    "rtl/csi_extract.v",
    "rtl/csi_chest.v",
    "rtl/csi_cov.v",
    "rtl/csi_former.v",
    "rtl/csi_bcast.v",
    "rtl/csi_lane.v",
    "rtl/csi_select.v",
    "rtl/csi_arbiter.v",
    "rtl/csi_report.v",
    "rtl/csi_regs.v",
    "rtl/csi_ring_node.v",
    "rtl/sanok_csi.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "ring_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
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
    "top": "sanok_csi_tb",
    "files": [
      "tb/sanok_csi_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=ring",
      "+test=preempt",
      "+test=im_after_rs",
      "+test=shared",
      "+test=window",
      "+test=short_symbols",
      "+test=occasions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chip.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "sim/macros/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/macros/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/macros/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sanok_csi_func.sdc"
    ]
  },
  "goal": {
    "figure": "search_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
