{
  "top": "dpm_scorer",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/reset_synchronizer.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_pair.sv",
    "build/eco/rtl/stream_in.sv",
    "build/eco/rtl/feature_buffer.sv",
    "build/eco/rtl/filter_memory.sv",
    "build/eco/rtl/mac_lane.sv",
    "build/eco/rtl/mac_array.sv",
    "build/eco/rtl/sequencer.sv",
    "build/eco/rtl/response_window.sv",
    "build/eco/rtl/distance_transform.sv",
    "build/eco/rtl/partial_score_store.sv",
    "build/eco/rtl/detection_fifo.sv",
    "build/eco/rtl/combiner.sv",
    "build/eco/rtl/ahb_slave.sv",
    "build/eco/rtl/config_registers.sv",
    "build/eco/rtl/config_sync.sv",
    "build/eco/rtl/filter_load_sync.sv",
    "build/eco/rtl/status_sync.sv",
    "build/eco/rtl/dpm_scorer.sv"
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
    "config": "flow/config.mk",
    "sdc": [
      "build/eco/constraints/func.sdc"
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
