{
  "top": "eslate_alg",
  "files": [
    "rtl/alg_pkg.sv",
    "rtl/alg_add3.sv",
    "rtl/alg_apb_bridge.sv",
    "rtl/alg_back.sv",
    "rtl/alg_bind.sv",
    "rtl/alg_boundary_select.sv",
    "rtl/alg_boundary_test.sv",
    "rtl/alg_carry.sv",
    "rtl/alg_clock_gate.sv",
    "rtl/alg_conv.sv",
    "rtl/alg_conv_format.sv",
    "rtl/alg_conv_parse.sv",
    "rtl/alg_convert.sv",
    "rtl/alg_delta.sv",
    "rtl/alg_dispatch.sv",
    "rtl/alg_event_merge.sv",
    "rtl/alg_flow.sv",
    "rtl/alg_front.sv",
    "rtl/alg_ingress.sv",
    "rtl/alg_prefix_add.sv",
    "rtl/alg_regs.sv",
    "rtl/alg_reser.sv",
    "rtl/alg_reset_stage.sv",
    "rtl/alg_reset_sync.sv",
    "rtl/alg_scan.sv",
    "rtl/alg_scan_capture.sv",
    "rtl/alg_scan_lanes.sv",
    "rtl/alg_scan_sum.sv",
    "rtl/alg_sram_256x128.sv",
    "rtl/alg_sram_256x64.sv",
    "rtl/alg_stage_write.sv",
    "rtl/alg_staging.sv",
    "rtl/alg_status_mux.sv",
    "rtl/alg_sync.sv",
    "rtl/eslate_alg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eslate_alg_tb",
    "files": [
      "tb/eslate_alg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ftp",
      "+test=sip",
      "+test=carry",
      "+test=seqmap",
      "+test=bind",
      "+test=backpressure +seed=1",
      "+test=dense",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both +seed=1",
      "+test=backpressure +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/alg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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