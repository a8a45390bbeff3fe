{
  "top": "cfar",
  "files": [
    "rtl/cfar_sync.sv",
    "rtl/cfar_reset_sync.sv",
    "rtl/cfar_clock_gate.sv",
    "rtl/cfar_sram_256x128.sv",
    "rtl/cfar_sram_128x64.sv",
    "rtl/cfar_input.sv",
    "rtl/cfar_line_buffer.sv",
    "rtl/cfar_column_accum.sv",
    "rtl/cfar_range_sums.sv",
    "rtl/cfar_threshold.sv",
    "rtl/cfar_output.sv",
    "rtl/cfar_config.sv",
    "rtl/cfar_regs.sv",
    "rtl/cfar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7092, "target_ns": 0.7092},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "cfar_tb",
    "files": ["tb/cfar_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=guards", "+test=extremes", "+test=gaps",
                 "+test=framing", "+test=errors", "+test=resets", "+test=sweep",
                 "+test=registers"]
  },
  "spec": "doc/interface.rst",
  "model": "model/cfar_model.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cfar_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
