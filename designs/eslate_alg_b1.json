{
  "top": "eslate_alg",
  "files": [
    "build/eslate_alg_b1/rtl/alg_pkg.sv",
    "build/eslate_alg_b1/rtl/alg_add3.sv",
    "build/eslate_alg_b1/rtl/alg_apb_bridge.sv",
    "build/eslate_alg_b1/rtl/alg_back.sv",
    "build/eslate_alg_b1/rtl/alg_bind.sv",
    "build/eslate_alg_b1/rtl/alg_boundary_select.sv",
    "build/eslate_alg_b1/rtl/alg_boundary_test.sv",
    "build/eslate_alg_b1/rtl/alg_carry.sv",
    "build/eslate_alg_b1/rtl/alg_clock_gate.sv",
    "build/eslate_alg_b1/rtl/alg_conv.sv",
    "build/eslate_alg_b1/rtl/alg_conv_format.sv",
    "build/eslate_alg_b1/rtl/alg_conv_parse.sv",
    "build/eslate_alg_b1/rtl/alg_convert.sv",
    "build/eslate_alg_b1/rtl/alg_delta.sv",
    "build/eslate_alg_b1/rtl/alg_dispatch.sv",
    "build/eslate_alg_b1/rtl/alg_event_merge.sv",
    "build/eslate_alg_b1/rtl/alg_flow.sv",
    "build/eslate_alg_b1/rtl/alg_front.sv",
    "build/eslate_alg_b1/rtl/alg_ingress.sv",
    "build/eslate_alg_b1/rtl/alg_prefix_add.sv",
    "build/eslate_alg_b1/rtl/alg_regs.sv",
    "build/eslate_alg_b1/rtl/alg_reser.sv",
    "build/eslate_alg_b1/rtl/alg_reset_stage.sv",
    "build/eslate_alg_b1/rtl/alg_reset_sync.sv",
    "build/eslate_alg_b1/rtl/alg_scan.sv",
    "build/eslate_alg_b1/rtl/alg_scan_capture.sv",
    "build/eslate_alg_b1/rtl/alg_scan_lanes.sv",
    "build/eslate_alg_b1/rtl/alg_scan_sum.sv",
    "build/eslate_alg_b1/rtl/alg_sram_256x128.sv",
    "build/eslate_alg_b1/rtl/alg_sram_256x64.sv",
    "build/eslate_alg_b1/rtl/alg_stage_write.sv",
    "build/eslate_alg_b1/rtl/alg_staging.sv",
    "build/eslate_alg_b1/rtl/alg_status_mux.sv",
    "build/eslate_alg_b1/rtl/alg_sync.sv",
    "build/eslate_alg_b1/rtl/eslate_alg.sv"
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
      "build/eslate_alg_b1/tb/eslate_alg_tb.sv"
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
      "+test=b1_carry",
      "+test=seqmap",
      "+test=bind",
      "+test=backpressure +seed=1",
      "+test=dense",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both +seed=1",
      "+test=b1"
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