{
  "top": "barwon_bdm",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/reset_ctrl.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_align.sv",
    "rtl/burst_capture.sv",
    "rtl/buffer_pool.sv",
    "rtl/cordic_vector.sv",
    "rtl/timing_stage.sv",
    "rtl/frequency_stage.sv",
    "rtl/estimator.sv",
    "rtl/rotation_table.sv",
    "rtl/complex_rotator.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/demapper.sv",
    "rtl/correction_engine.sv",
    "rtl/soft_out.sv",
    "rtl/counters.sv",
    "rtl/axi_regs.sv",
    "rtl/barwon_bdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "axi_clk",
      "period_ns": 24.0,
      "target_ns": 24.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 39.996,
      "target_ns": 39.996
    },
    {
      "port": "lane_clk1",
      "period_ns": 39.996,
      "target_ns": 39.996
    },
    {
      "port": "lane_clk2",
      "period_ns": 39.996,
      "target_ns": 39.996
    },
    {
      "port": "lane_clk3",
      "period_ns": 39.996,
      "target_ns": 39.996
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "barwon_bdm_tb",
    "files": [
      "tb/barwon_bdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=alternate",
      "+test=short",
      "+test=pool",
      "+test=lengths",
      "+test=skew",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=resets_together +seed=1",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/barwon_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capacity_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
