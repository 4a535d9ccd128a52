{
  "top": "vcatrx_line",
  "files": [
    "rtl/common/*.sv",
    "rtl/ihp/*.sv",
    "rtl/line/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "line_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcatrx_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/vcatrx_tb_pkg.sv",
      "tb/vcatrx_tb_if.sv",
      "tb/vcatrx_test_pkg.sv",
      "tb/vcatrx_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_line0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=caught_up",
      "+test=core_reset",
      "+test=lom_sq",
      "+test=delay",
      "+test=hdlc",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vcatrx_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vcatrx_line_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
