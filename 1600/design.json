{
  "top": "cfar_1600",
  "files": [
    "build/1600/src/rtl/cfar_sync.sv",
    "build/1600/src/rtl/cfar_reset_sync.sv",
    "build/1600/src/rtl/cfar_clock_gate.sv",
    "build/1600/src/rtl/cfar_sram_256x128.sv",
    "build/1600/src/rtl/cfar_sram_128x64.sv",
    "build/1600/src/rtl/cfar_input.sv",
    "build/1600/src/rtl/cfar_line_buffer.sv",
    "build/1600/src/rtl/cfar_column_accum.sv",
    "build/1600/src/rtl/cfar_range_sums.sv",
    "build/1600/src/rtl/cfar_threshold.sv",
    "build/1600/src/rtl/cfar_output.sv",
    "build/1600/src/rtl/cfar_config.sv",
    "build/1600/src/rtl/cfar_regs.sv",
    "build/1600/src/rtl/cfar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "build/1600/src/tb/cfar_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1600/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": {
      "test=workload": "+test=workload +cases=build/1600/src/tests/cases",
      "test=guards": "+test=guards +cases=build/1600/src/tests/cases",
      "test=extremes": "+test=extremes +cases=build/1600/src/tests/cases",
      "test=gaps": "+test=gaps +cases=build/1600/src/tests/cases",
      "test=framing": "+test=framing +cases=build/1600/src/tests/cases",
      "test=errors": "+test=errors +cases=build/1600/src/tests/cases",
      "test=resets": "+test=resets +cases=build/1600/src/tests/cases",
      "test=sweep": "+test=sweep +cases=build/1600/src/tests/cases",
      "test=registers": "+test=registers +cases=build/1600/src/tests/cases",
      "test=saturated": "+test=saturated +cases=build/1600/src/tests/cases",
      "test=version": "+test=version +cases=build/1600/src/tests/cases"
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/1600/src/model/cfar_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1600/settings.tcl",
    "sdc": [
      "constraints/cfar_1600_func.sdc"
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
