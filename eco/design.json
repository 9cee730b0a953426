{
  "top": "wagtail",
  "files": [
    "build/eco_sources/rtl/interpolator_coefficients_pkg.sv",
    "build/eco_sources/rtl/sram_sp_512x32.sv",
    "build/eco_sources/rtl/sram_tp_256x32.sv",
    "build/eco_sources/rtl/clock_gate.sv",
    "build/eco_sources/rtl/clock_divider.sv",
    "build/eco_sources/rtl/reset_sync.sv",
    "build/eco_sources/rtl/stream_in.sv",
    "build/eco_sources/rtl/pulse_store.sv",
    "build/eco_sources/rtl/sample_reducer.sv",
    "build/eco_sources/rtl/correlator.sv",
    "build/eco_sources/rtl/lag_window.sv",
    "build/eco_sources/rtl/lag_estimator.sv",
    "build/eco_sources/rtl/align_buffer.sv",
    "build/eco_sources/rtl/interpolator.sv",
    "build/eco_sources/rtl/combiner_out.sv",
    "build/eco_sources/rtl/revision_field.sv",
    "build/eco_sources/rtl/axi_regs.sv",
    "build/eco_sources/rtl/wagtail.sv"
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
      "build/eco_sources/model/wagtail_model_pkg.sv",
      "build/eco_sources/tb/wagtail_tb_pkg.sv",
      "build/eco_sources/tb/wagtail_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 16,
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
  "model": "build/eco_sources/model/wagtail_model_pkg.sv",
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
