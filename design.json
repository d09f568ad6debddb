{
  "top": "xpc",
  "files": [
    "rtl/xpc_pkg.sv",
    "rtl/xpc_clock_gate.sv",
    "rtl/xpc_clock_mux.sv",
    "rtl/xpc_sync.sv",
    "rtl/xpc_reset_sync.sv",
    "rtl/xpc_occ.sv",
    "rtl/xpc_clocks.sv",
    "rtl/xpc_sram_1p256x64.sv",
    "rtl/xpc_sram_2p256x32.sv",
    "rtl/xpc_sram_1p64x64.sv",
    "rtl/wave_in.sv",
    "rtl/wave_hist.sv",
    "rtl/wave_coef.sv",
    "rtl/wave_seq.sv",
    "rtl/wave_lane.sv",
    "rtl/wave_out.sv",
    "rtl/wave_engine.sv",
    "rtl/tone_in.sv",
    "rtl/tone_seq.sv",
    "rtl/tone_lane.sv",
    "rtl/tone_vec.sv",
    "rtl/tone_out.sv",
    "rtl/tone_coef.sv",
    "rtl/tone_engine.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_node.sv",
    "rtl/xpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wave",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_tone",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_wave_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tone_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpc_tb",
    "files": [
      "tb/xpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=unloaded",
      "+test=elec_coef",
      "+test=tone_coef",
      "+test=reset_wave +seed=1",
      "+test=reset_tone +seed=2",
      "+test=reset_ring +seed=3",
      "+test=reset_all +seed=4",
      "+test=backpressure +seed=5",
      "+test=ring",
      "+test=capture",
      "+test=clip +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_137.sdc",
      "constraints/xpc_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
