{
  "top": "mdu",
  "files": [
    "rtl/mdu_clock_gate.sv",
    "rtl/mdu_sync.sv",
    "rtl/mdu_sram_256x32.sv",
    "rtl/mdu_sram_128x64.sv",
    "rtl/mdu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 5.0,  "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "mdu_tb",
    "files": ["tb/mdu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mdu_reference_model.sv",
  "macros": ["fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/mdu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
