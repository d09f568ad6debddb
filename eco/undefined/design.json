{
  "top": "xpc",
  "files": [
    "build/undefined/src/rtl/xpc_pkg.sv",
    "build/undefined/src/rtl/xpc_clock_gate.sv",
    "build/undefined/src/rtl/xpc_clock_mux.sv",
    "build/undefined/src/rtl/xpc_sync.sv",
    "build/undefined/src/rtl/xpc_reset_sync.sv",
    "build/undefined/src/rtl/xpc_occ.sv",
    "build/undefined/src/rtl/xpc_clocks.sv",
    "build/undefined/src/rtl/xpc_sram_1p256x64.sv",
    "build/undefined/src/rtl/xpc_sram_2p256x32.sv",
    "build/undefined/src/rtl/xpc_sram_1p64x64.sv",
    "build/undefined/src/rtl/wave_in.sv",
    "build/undefined/src/rtl/wave_hist.sv",
    "build/undefined/src/rtl/wave_coef.sv",
    "build/undefined/src/rtl/wave_seq.sv",
    "build/undefined/src/rtl/wave_lane.sv",
    "build/undefined/src/rtl/wave_out.sv",
    "build/undefined/src/rtl/wave_engine.sv",
    "build/undefined/src/rtl/tone_in.sv",
    "build/undefined/src/rtl/tone_seq.sv",
    "build/undefined/src/rtl/tone_lane.sv",
    "build/undefined/src/rtl/tone_vec.sv",
    "build/undefined/src/rtl/tone_out.sv",
    "build/undefined/src/rtl/tone_coef.sv",
    "build/undefined/src/rtl/tone_engine.sv",
    "build/undefined/src/rtl/ring_bridge.sv",
    "build/undefined/src/rtl/ring_node.sv",
    "build/undefined/src/rtl/xpc.sv"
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
      "build/undefined/src/tb/xpc_tb.sv"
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
  "model": "build/undefined/src/model/xpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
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
