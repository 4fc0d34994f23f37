{
  "top": "rotary_attention",
  "files": [
    "rtl/axi_lite_regs.sv",
    "rtl/booth_product_sum.sv",
    "rtl/carry_save_sum.sv",
    "rtl/clock_gate.sv",
    "rtl/conv_mac_array.sv",
    "rtl/conv_output_stage.sv",
    "rtl/depthwise_conv.sv",
    "rtl/exponent_table.sv",
    "rtl/glu_gate.sv",
    "rtl/hard_sigmoid_gate.sv",
    "rtl/kv_ring.sv",
    "rtl/query_buffer.sv",
    "rtl/reciprocal.sv",
    "rtl/reset_sync.sv",
    "rtl/rotary_attention.sv",
    "rtl/rotator.sv",
    "rtl/score_array.sv",
    "rtl/sequencer.sv",
    "rtl/softmax.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/value_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "axi_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rotary_attention_tb",
    "files": [
      "tb/rotary_attention_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=utterance",
      "+test=backpressure",
      "+test=gaps,late_value",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_cross +seed=1",
      "+test=errors",
      "+test=axi,cancel_hang,cancel_word,axi_reset_edge,reset_event",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3 +case=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rotary_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
