{
  "top": "cfar_x1",
  "files": [
    "build/x1/src/rtl/cfar_sync.sv",
    "build/x1/src/rtl/cfar_reset_sync.sv",
    "build/x1/src/rtl/cfar_clock_gate.sv",
    "build/x1/src/rtl/cfar_sram_256x128.sv",
    "build/x1/src/rtl/cfar_sram_256x64.sv",
    "build/x1/src/rtl/cfar_input.sv",
    "build/x1/src/rtl/cfar_line_buffer.sv",
    "build/x1/src/rtl/cfar_column_accum.sv",
    "build/x1/src/rtl/cfar_range_sums.sv",
    "build/x1/src/rtl/cfar_threshold.sv",
    "build/x1/src/rtl/cfar_output.sv",
    "build/x1/src/rtl/cfar_config.sv",
    "build/x1/src/rtl/cfar_regs.sv",
    "build/x1/src/rtl/cfar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cfar_tb",
    "files": [
      "build/x1/src/tb/cfar_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/x1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": {
      "test=workload": "+test=workload +cases=build/x1/src/tests/cases",
      "test=guards": "+test=guards +cases=build/x1/src/tests/cases",
      "test=extremes": "+test=extremes +cases=build/x1/src/tests/cases",
      "test=gaps": "+test=gaps +cases=build/x1/src/tests/cases",
      "test=framing": "+test=framing +cases=build/x1/src/tests/cases",
      "test=errors": "+test=errors +cases=build/x1/src/tests/cases",
      "test=resets": "+test=resets +cases=build/x1/src/tests/cases",
      "test=sweep": "+test=sweep +cases=build/x1/src/tests/cases",
      "test=registers": "+test=registers +cases=build/x1/src/tests/cases",
      "test=saturated": "+test=saturated +cases=build/x1/src/tests/cases",
      "test=version": "+test=version +cases=build/x1/src/tests/cases",
      "test=pairs": "+test=pairs +cases=build/x1/src/tests/cases"
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/x1/src/model/cfar_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/x1/settings.tcl",
    "sdc": [
      "constraints/cfar_x1_func.sdc"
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
