{
  "top": "dpm_scorer",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_pair.sv",
    "rtl/stream_in.sv",
    "rtl/feature_buffer.sv",
    "rtl/filter_memory.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_array.sv",
    "rtl/sequencer.sv",
    "rtl/response_window.sv",
    "rtl/distance_transform.sv",
    "rtl/partial_score_store.sv",
    "rtl/detection_fifo.sv",
    "rtl/combiner.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_registers.sv",
    "rtl/config_sync.sv",
    "rtl/filter_load_sync.sv",
    "rtl/status_sync.sv",
    "rtl/dpm_scorer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "constraints/func.sdc"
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
