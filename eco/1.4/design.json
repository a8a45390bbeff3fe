{
  "top": "cfar",
  "files": [
    "build/r14/src/rtl/cfar_sync.sv",
    "build/r14/src/rtl/cfar_reset_sync.sv",
    "build/r14/src/rtl/cfar_clock_gate.sv",
    "build/r14/src/rtl/cfar_sram_256x128.sv",
    "build/r14/src/rtl/cfar_sram_128x64.sv",
    "build/r14/src/rtl/cfar_input.sv",
    "build/r14/src/rtl/cfar_line_buffer.sv",
    "build/r14/src/rtl/cfar_column_accum.sv",
    "build/r14/src/rtl/cfar_range_sums.sv",
    "build/r14/src/rtl/cfar_threshold.sv",
    "build/r14/src/rtl/cfar_output.sv",
    "build/r14/src/rtl/cfar_config.sv",
    "build/r14/src/rtl/cfar_regs.sv",
    "build/r14/src/rtl/cfar.sv"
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
      "build/r14/src/tb/cfar_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r14/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": {
      "test=workload": "+test=workload +cases=build/r14/src/tests/cases",
      "test=guards": "+test=guards +cases=build/r14/src/tests/cases",
      "test=extremes": "+test=extremes +cases=build/r14/src/tests/cases",
      "test=gaps": "+test=gaps +cases=build/r14/src/tests/cases",
      "test=framing": "+test=framing +cases=build/r14/src/tests/cases",
      "test=errors": "+test=errors +cases=build/r14/src/tests/cases",
      "test=resets": "+test=resets +cases=build/r14/src/tests/cases",
      "test=sweep": "+test=sweep +cases=build/r14/src/tests/cases",
      "test=registers": "+test=registers +cases=build/r14/src/tests/cases",
      "test=saturated": "+test=saturated +cases=build/r14/src/tests/cases",
      "test=version": "+test=version +cases=build/r14/src/tests/cases"
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/r14/src/model/cfar_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cfar_r14_func.sdc"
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