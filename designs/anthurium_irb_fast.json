{
  "top": "anthurium_irb",
  "files": [
    "rtl/anthurium_pkg.sv",
    "rtl/anthurium_act_source.sv",
    "rtl/anthurium_async_fifo.sv",
    "rtl/anthurium_clock_gate.sv",
    "rtl_fast/anthurium_macro_clock_gate.sv",
    "rtl_fast/anthurium_decoder.sv",
    "rtl_fast/anthurium_depthwise.sv",
    "rtl/anthurium_dw_controller.sv",
    "rtl/anthurium_dw_frame_writer.sv",
    "rtl_fast/anthurium_dw_issue.sv",
    "rtl_fast/anthurium_dw_lane.sv",
    "rtl/anthurium_dw_pool.sv",
    "rtl_fast/anthurium_dw_requantizer.sv",
    "rtl/anthurium_frame_buffer.sv",
    "rtl_fast/anthurium_gate_scaler.sv",
    "rtl/anthurium_gate_writer.sv",
    "rtl/anthurium_irb.sv",
    "rtl/anthurium_lb_writer.sv",
    "rtl/anthurium_line_buffer.sv",
    "rtl_fast/anthurium_mac_array.sv",
    "rtl_fast/anthurium_mac_column.sv",
    "rtl/anthurium_noc_ingress.sv",
    "rtl/anthurium_output_packer.sv",
    "rtl/anthurium_param_fetch.sv",
    "rtl/anthurium_param_store.sv",
    "rtl/anthurium_pixel_buffer.sv",
    "rtl/anthurium_pointwise.sv",
    "rtl/anthurium_pool_store.sv",
    "rtl/anthurium_pw_issue.sv",
    "rtl_fast/anthurium_requantizer.sv",
    "rtl/anthurium_reset_cross.sv",
    "rtl/anthurium_reset_sync.sv",
    "rtl_fast/anthurium_rf_128x64.sv",
    "rtl_fast/anthurium_scale.sv",
    "rtl/anthurium_sequencer.sv",
    "rtl/anthurium_squeeze_reg.sv",
    "rtl_fast/anthurium_sram_256x128.sv",
    "rtl/anthurium_strip_walker.sv",
    "rtl/anthurium_sync2.sv",
    "rtl/anthurium_weight_banks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "noc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anthurium_irb_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/anthurium_irb_tb.sv"
    ],
    "inc": [
      "tb/revision_1_2"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=largest",
      "+test=strips",
      "+test=packed",
      "+test=noc_reset",
      "+test=core_reset",
      "+test=stress",
      "+test=errors",
      "+test=fbuf_full",
      "+test=lbuf_row",
      "+test=missing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/anthurium_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fast/config.mk",
    "sdc": [
      "constraints/fast/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_layer_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
