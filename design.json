{
  "top": "ifs",
  "files": [
    "rtl/ifs_pkg.sv",
    "rtl/ifs_sync.sv",
    "rtl/ifs_reset_sync.sv",
    "rtl/ifs_clock_gate.sv",
    "rtl/ifs_sram_256x128.sv",
    "rtl/ifs_sram_128x64.sv",
    "rtl/ifs_desc_queue.sv",
    "rtl/ifs_loader.sv",
    "rtl/ifs_seq.sv",
    "rtl/ifs_coef_rom.sv",
    "rtl/ifs_ref_align.sv",
    "rtl/ifs_hfilt.sv",
    "rtl/ifs_vfilt.sv",
    "rtl/ifs_resid.sv",
    "rtl/ifs_stats.sv",
    "rtl/ifs_curve.sv",
    "rtl/ifs_cost.sv",
    "rtl/ifs_result.sv",
    "rtl/ifs_regs.sv",
    "rtl/ifs_cdc_handshake.sv",
    "rtl/ifs_ring_node.sv",
    "rtl/ifs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "ifs_tb",
    "files": [
      "tb/ifs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=workload",
      "+test=abandon",
      "+test=reload",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=tlast",
      "+test=stream",
      "+test=extremes",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ifs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "pair_cycles_at_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
