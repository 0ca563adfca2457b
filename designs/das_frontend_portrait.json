{
  "top": "das_frontend",
  "files": [
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/demod_input.sv",
    "rtl/frame_control.sv",
    "rtl/broadband_unit.sv",
    "rtl/running_sum.sv",
    "rtl/band_filter.sv",
    "rtl/band_detector.sv",
    "rtl/record_builder.sv",
    "rtl/event_fifo.sv",
    "rtl/event_output.sv",
    "rtl/das_frontend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "event_clk",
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
      "port": "event_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "das_frontend_tb",
    "files": [
      "tb/das_frontend_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=config",
      "+test=lengths",
      "+test=stall",
      "+test=core_reset",
      "+test=event_reset",
      "+test=both_resets",
      "+test=saturation",
      "+test=background",
      "+test=random +seed=1",
      "+test=bubble"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/das_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layouts/portrait.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
