{
  "top": "csyn_top",
  "files": [
    "rtl/csyn_pkg.sv",
    "rtl/csyn_tables_pkg.sv",
    "rtl/csyn_clock_gate.sv",
    "rtl/csyn_pipe.sv",
    "rtl/csyn_ctx_ram.sv",
    "rtl/csyn_nav_ram.sv",
    "rtl/csyn_sincos.sv",
    "rtl/csyn_slice_visit.sv",
    "rtl/csyn_slice_update.sv",
    "rtl/csyn_slice_carrier.sv",
    "rtl/csyn_slice_code.sv",
    "rtl/csyn_slice_accumulator.sv",
    "rtl/csyn_slice_halfband.sv",
    "rtl/csyn_slice_interpolator.sv",
    "rtl/csyn_slice_mixer.sv",
    "rtl/csyn_slice_stream.sv",
    "rtl/csyn_slice.sv",
    "rtl/csyn_top_carry_save.sv",
    "rtl/csyn_top_reset.sv",
    "rtl/csyn_top_timebase.sv",
    "rtl/csyn_top_ingress.sv",
    "rtl/csyn_top_scheduler.sv",
    "rtl/csyn_top_dispatcher.sv",
    "rtl/csyn_top_axil.sv",
    "rtl/csyn_top_registers.sv",
    "rtl/csyn_top_wire_stage.sv",
    "rtl/csyn_top_gain_bus.sv",
    "rtl/csyn_top_gain.sv",
    "rtl/csyn_top_sum.sv",
    "rtl/csyn_top_halfband_core.sv",
    "rtl/csyn_top_halfband1.sv",
    "rtl/csyn_top_halfband2.sv",
    "rtl/csyn_top_upconvert.sv",
    "rtl/csyn_top_transport.sv",
    "rtl/csyn_top_sample_path.sv",
    "rtl/csyn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "csyn_tb",
    "files": [
      "tb/csyn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=registers",
      "+test=schedule",
      "+test=navigation",
      "+test=codes",
      "+test=offset",
      "+test=gain",
      "+test=saturation",
      "+test=time_base"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csyn_model.py",
  "macros": [
    "csyn_slice",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
