{
  "top": "ifs_slice",
  "files": [
    "build/x8/src/rtl/ifs_pkg.sv",
    "build/x8/src/rtl/ifs_sync.sv",
    "build/x8/src/rtl/ifs_reset_sync.sv",
    "build/x8/src/rtl/ifs_clock_gate.sv",
    "build/x8/src/rtl/ifs_macro_clock_gate.sv",
    "build/x8/src/rtl/ifs_sram_256x128.sv",
    "build/x8/src/rtl/ifs_sram_128x64.sv",
    "build/x8/src/rtl/ifs_desc_queue.sv",
    "build/x8/src/rtl/ifs_loader.sv",
    "build/x8/src/rtl/ifs_seq.sv",
    "build/x8/src/rtl/ifs_coef_rom.sv",
    "build/x8/src/rtl/ifs_ref_align.sv",
    "build/x8/src/rtl/ifs_hfilt.sv",
    "build/x8/src/rtl/ifs_vfilt.sv",
    "build/x8/src/rtl/ifs_resid.sv",
    "build/x8/src/rtl/ifs_stats.sv",
    "build/x8/src/rtl/ifs_curve.sv",
    "build/x8/src/rtl/ifs_cost.sv",
    "build/x8/src/rtl/ifs_result.sv",
    "build/x8/src/rtl/ifs_regs.sv",
    "build/x8/src/rtl/ifs_cdc_handshake.sv",
    "build/x8/src/rtl/ifs_ring_node.sv",
    "build/x8/src/rtl/ifs.sv",
    "slice/rtl/ifs_slice_stage.sv",
    "slice/rtl/ifs_slice.sv"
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
    "top": "ifs_slice_tb",
    "files": [
      "build/slice/src/tb/ifs_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/x8/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes +cases=build/x8/src/tests/cases",
      "+test=workload +cases=build/x8/src/tests/cases",
      "+test=abandon +cases=build/x8/src/tests/cases",
      "+test=reload +cases=build/x8/src/tests/cases",
      "+test=ring +cases=build/x8/src/tests/cases",
      "+test=core_reset +cases=build/x8/src/tests/cases",
      "+test=ring_reset +cases=build/x8/src/tests/cases",
      "+test=backpressure +cases=build/x8/src/tests/cases",
      "+test=tlast,stream +cases=build/x8/src/tests/cases",
      "+test=extremes +cases=build/x8/src/tests/cases",
      "+test=random +cases=build/x8/src/tests/cases",
      "+test=single_sizes,single_workload,single_abandon,single_ties,single_errors,ctrl_switch +cases=build/x8/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/x8/src/model/ifs_model.py",
  "macros": [
    "ifs",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/slice_flow.sdc"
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
