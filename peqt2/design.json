{
  "top": "peqt2",
  "files": [
    "rtl/peqt_pkg.sv",
    "rtl/peqt_sync.sv",
    "rtl/peqt_reset_sync.sv",
    "rtl/peqt_clock_gate.sv",
    "rtl/peqt_burst_buffer.sv",
    "rtl/peqt_predictor_bank.sv",
    "rtl/peqt_tap_bank.sv",
    "rtl/peqt_capture.sv",
    "rtl/peqt_regressor.sv",
    "rtl/peqt_lane.sv",
    "rtl/peqt_scalar_multiplier.sv",
    "rtl/peqt_scalar.sv",
    "rtl/peqt_sequencer.sv",
    "rtl/peqt_compound.sv",
    "rtl/peqt_trainer.sv",
    "rtl/peqt_tap_arbiter.sv",
    "rtl/peqt_result_port.sv",
    "rtl/peqt_tapstore.sv",
    "rtl/peqt_event_counter.sv",
    "rtl/peqt_core_regs.sv",
    "rtl/peqt_ahb.sv",
    "rtl/peqt2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peqt2_tb",
    "files": [
      "tb/peqt2_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rescue",
      "+test=long",
      "+test=result_toggle",
      "+test=result_random +seed=3",
      "+test=capture_rules",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=events +phase=0",
      "+test=events +phase=37 +wrap=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trainer.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "peqt2/settings.tcl",
    "sdc": [
      "constraints/peqt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
