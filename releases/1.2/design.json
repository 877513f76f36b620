{
  "top": "dpm_scorer",
  "files": [
    "releases/1.2/rtl/clock_gate.sv",
    "releases/1.2/rtl/synchronizer.sv",
    "releases/1.2/rtl/reset_synchronizer.sv",
    "releases/1.2/rtl/sram_256x128.sv",
    "releases/1.2/rtl/sram_pair.sv",
    "releases/1.2/rtl/stream_in.sv",
    "releases/1.2/rtl/feature_buffer.sv",
    "releases/1.2/rtl/filter_memory.sv",
    "releases/1.2/rtl/mac_lane.sv",
    "releases/1.2/rtl/mac_array.sv",
    "releases/1.2/rtl/sequencer.sv",
    "releases/1.2/rtl/response_window.sv",
    "releases/1.2/rtl/distance_transform.sv",
    "releases/1.2/rtl/partial_score_store.sv",
    "releases/1.2/rtl/detection_fifo.sv",
    "releases/1.2/rtl/combiner.sv",
    "releases/1.2/rtl/ahb_slave.sv",
    "releases/1.2/rtl/config_registers.sv",
    "releases/1.2/rtl/config_sync.sv",
    "releases/1.2/rtl/filter_load_sync.sv",
    "releases/1.2/rtl/status_sync.sv",
    "releases/1.2/rtl/dpm_scorer.sv"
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
    "config": "releases/1.2/flow/config.mk",
    "sdc": [
      "releases/1.2/constraints/func.sdc"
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
