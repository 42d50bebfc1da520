{
  "top": "pdet",
  "files": [
    "rtl/pdet_pkg.sv",
    "rtl/pdet_sync.sv",
    "rtl/pdet_clock_gate.sv",
    "rtl/pdet_sram_256x64.sv",
    "rtl/pdet_sram_256x32.sv",
    "rtl/pdet_sram_64x256.sv",
    "rtl/pdet_sram_256x256.sv",
    "rtl/pdet_reset.sv",
    "rtl/pdet_stream_in.sv",
    "rtl/pdet_gradient.sv",
    "rtl/pdet_pairs.sv",
    "rtl/pdet_weight_port.sv",
    "rtl/pdet_lane_sum.sv",
    "rtl/pdet_accumulate.sv",
    "rtl/pdet_window.sv",
    "rtl/pdet_stream_out.sv",
    "rtl/pdet_config.sv",
    "rtl/pdet_link.sv",
    "rtl/pdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lite_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "link_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdet_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/pdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=widths",
      "+test=backtoback",
      "+test=extreme",
      "+test=runstop",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=link",
      "+test=axi",
      "+test=fifo_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdet_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/pdet_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
