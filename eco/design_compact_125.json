{
  "top": "fmtrig",
  "files": [
    "build/eco_compact/src/rtl/fmtrig_pkg.sv",
    "build/eco_compact/src/rtl/sync_2ff.sv",
    "build/eco_compact/src/rtl/reset_sync.sv",
    "build/eco_compact/src/rtl/clock_gate.sv",
    "build/eco_compact/src/rtl/sram_1024x32.sv",
    "build/eco_compact/src/rtl/iq_input.sv",
    "build/eco_compact/src/rtl/cordic_vec.sv",
    "build/eco_compact/src/rtl/freq_diff.sv",
    "build/eco_compact/src/rtl/track_loop.sv",
    "build/eco_compact/src/rtl/loop_fanout.sv",
    "build/eco_compact/src/rtl/trig_unit.sv",
    "build/eco_compact/src/rtl/trig_combiner.sv",
    "build/eco_compact/src/rtl/event_reporter.sv",
    "build/eco_compact/src/rtl/capture_ctrl.sv",
    "build/eco_compact/src/rtl/readout.sv",
    "build/eco_compact/src/rtl/ring_node.sv",
    "build/eco_compact/src/rtl/ring_regs.sv",
    "build/eco_compact/src/rtl/config_shadow.sv",
    "build/eco_compact/src/rtl/hop_hold.sv",
    "build/eco_compact/src/rtl/bank_rule.sv",
    "build/eco_compact/src/rtl/fmtrig.sv"
  ],
  "inc": [],
  "defines": [
    "FMTRIG_COMPACT"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "fmtrig_tb",
    "files": [
      "build/eco_compact/src/tb/fmtrig_tb_pkg.sv",
      "build/eco_compact/src/tb/ring_node_model.sv",
      "build/eco_compact/src/tb/fmtrig_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload,eco_workload",
      "+case=loop,eco_hold",
      "+case=units",
      "+case=arbitration",
      "+case=enable",
      "+case=capture",
      "+case=reset_sample",
      "+test=ring",
      "+test=latency",
      "+test=reset_ring +case=capture",
      "+test=reset_both,hop_hold",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fmtrig_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
