{
  "top": "anthurium_irb",
  "files": [
    "build/metal_eco/rtl/anthurium_pkg.sv",
    "build/metal_eco/rtl/anthurium_act_source.sv",
    "build/metal_eco/rtl/anthurium_async_fifo.sv",
    "build/metal_eco/rtl/anthurium_clock_gate.sv",
    "build/metal_eco/rtl/anthurium_decoder.sv",
    "build/metal_eco/rtl/anthurium_depthwise.sv",
    "build/metal_eco/rtl/anthurium_dw_controller.sv",
    "build/metal_eco/rtl/anthurium_dw_frame_writer.sv",
    "build/metal_eco/rtl/anthurium_dw_issue.sv",
    "build/metal_eco/rtl/anthurium_dw_lane.sv",
    "build/metal_eco/rtl/anthurium_dw_pool.sv",
    "build/metal_eco/rtl/anthurium_dw_requantizer.sv",
    "build/metal_eco/rtl/anthurium_frame_buffer.sv",
    "build/metal_eco/rtl/anthurium_gate_scaler.sv",
    "build/metal_eco/rtl/anthurium_gate_writer.sv",
    "build/metal_eco/rtl/anthurium_irb.sv",
    "build/metal_eco/rtl/anthurium_lb_writer.sv",
    "build/metal_eco/rtl/anthurium_line_buffer.sv",
    "build/metal_eco/rtl/anthurium_mac_array.sv",
    "build/metal_eco/rtl/anthurium_mac_column.sv",
    "build/metal_eco/rtl/anthurium_noc_ingress.sv",
    "build/metal_eco/rtl/anthurium_output_packer.sv",
    "build/metal_eco/rtl/anthurium_param_fetch.sv",
    "build/metal_eco/rtl/anthurium_param_store.sv",
    "build/metal_eco/rtl/anthurium_pixel_buffer.sv",
    "build/metal_eco/rtl/anthurium_pointwise.sv",
    "build/metal_eco/rtl/anthurium_pool_store.sv",
    "build/metal_eco/rtl/anthurium_pw_issue.sv",
    "build/metal_eco/rtl/anthurium_requantizer.sv",
    "build/metal_eco/rtl/anthurium_reset_cross.sv",
    "build/metal_eco/rtl/anthurium_reset_sync.sv",
    "build/metal_eco/rtl/anthurium_rf_128x64.sv",
    "build/metal_eco/rtl/anthurium_scale.sv",
    "build/metal_eco/rtl/anthurium_sequencer.sv",
    "build/metal_eco/rtl/anthurium_squeeze_reg.sv",
    "build/metal_eco/rtl/anthurium_sram_256x128.sv",
    "build/metal_eco/rtl/anthurium_strip_walker.sv",
    "build/metal_eco/rtl/anthurium_sync2.sv",
    "build/metal_eco/rtl/anthurium_weight_banks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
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
    "config": "flow/revision_1_2/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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
