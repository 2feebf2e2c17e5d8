{
  "top": "harq_engine",
  "files": [
    "rtl/cdc_sync.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_2p.sv",
    "rtl/llr_weight.sv",
    "rtl/lane_rotator.sv",
    "rtl/rx_ingress.sv",
    "rtl/combine_lanes.sv",
    "rtl/soft_buffer.sv",
    "rtl/replay_feed.sv",
    "rtl/rx_datapath.sv",
    "rtl/proc_ctrl.sv",
    "rtl/tx_table.sv",
    "rtl/tx_path.sv",
    "rtl/event_counters.sv",
    "rtl/cdc_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/harq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_engine_tb",
    "files": [
      "tb/harq_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=receive",
      "+test=verdict",
      "+test=tag_wrap",
      "+test=transmit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=apb",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/harq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/harq_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
