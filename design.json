{
  "top": "eslate_alg",
  "files": [
    "rtl/alg_pkg.sv",
    "rtl/alg_sram_256x128.sv",
    "rtl/alg_sram_256x64.sv",
    "rtl/alg_sync.sv",
    "rtl/alg_reset_sync.sv",
    "rtl/alg_clock_gate.sv",
    "rtl/alg_staging.sv",
    "rtl/eslate_alg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "eslate_alg_tb",
    "files": ["tb/eslate_alg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/alg_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
