{
  "top": "wagtail",
  "files": [
    "rtl/interpolator_coefficients_pkg.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/stream_in.sv",
    "rtl/pulse_store.sv",
    "rtl/sample_reducer.sv",
    "rtl/correlator.sv",
    "rtl/lag_window.sv",
    "rtl/lag_estimator.sv",
    "rtl/align_buffer.sv",
    "rtl/interpolator.sv",
    "rtl/combiner_out.sv",
    "rtl/revision_field.sv",
    "rtl/axi_regs.sv",
    "rtl/wagtail.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wagtail_tb",
    "files": [
      "model/wagtail_model_pkg.sv",
      "tb/wagtail_tb_pkg.sv",
      "tb/wagtail_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=resets +verilator+rand+reset+2",
      "+test=registers",
      "+test=backpressure",
      "+test=bubbles",
      "+test=framing",
      "+test=framing_enable",
      "+test=lags",
      "+test=saturation",
      "+test=counters",
      "+test=random +seed=3",
      "+test=random +stress +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wagtail_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wagtail/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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
