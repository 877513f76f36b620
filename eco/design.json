{
  "top": "dpm_scorer",
  "files": [
    "build/release-1.0/eco/rtl/clock_gate.sv",
    "build/release-1.0/eco/rtl/synchronizer.sv",
    "build/release-1.0/eco/rtl/reset_synchronizer.sv",
    "build/release-1.0/eco/rtl/sram_256x128.sv",
    "build/release-1.0/eco/rtl/sram_pair.sv",
    "build/release-1.0/eco/rtl/stream_in.sv",
    "build/release-1.0/eco/rtl/feature_buffer.sv",
    "build/release-1.0/eco/rtl/filter_memory.sv",
    "build/release-1.0/eco/rtl/mac_lane.sv",
    "build/release-1.0/eco/rtl/mac_array.sv",
    "build/release-1.0/eco/rtl/sequencer.sv",
    "build/release-1.0/eco/rtl/response_window.sv",
    "build/release-1.0/eco/rtl/distance_transform.sv",
    "build/release-1.0/eco/rtl/partial_score_store.sv",
    "build/release-1.0/eco/rtl/detection_fifo.sv",
    "build/release-1.0/eco/rtl/combiner.sv",
    "build/release-1.0/eco/rtl/ahb_slave.sv",
    "build/release-1.0/eco/rtl/config_registers.sv",
    "build/release-1.0/eco/rtl/config_sync.sv",
    "build/release-1.0/eco/rtl/filter_load_sync.sv",
    "build/release-1.0/eco/rtl/status_sync.sv",
    "build/release-1.0/eco/rtl/dpm_scorer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpm_scorer_tb",
    "files": [
      "tb/dpm_scorer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=backpressure",
      "+test=saturate",
      "+test=wide",
      "+test=one_row",
      "+test=framing",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=commits",
      "+test=early_stream",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "releases/1.0/flow/config.mk",
    "sdc": [
      "build/release-1.0/eco/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stripe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-based Pedestrian Detection Under Strong Distortions"
    ]
  }
}
