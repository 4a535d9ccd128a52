{
  "top": "vcatrx",
  "files": [
    "build/eco/octets_good/src/rtl/common/*.sv",
    "build/eco/octets_good/src/rtl/ihp/*.sv",
    "build/eco/octets_good/src/rtl/line/*.sv",
    "build/eco/octets_good/src/rtl/top/*.sv"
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
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcatrx_tb",
    "files": [
      "build/eco/octets_good/src/tb/vcatrx_tb_pkg.sv",
      "build/eco/octets_good/src/tb/vcatrx_tb_if.sv",
      "build/eco/octets_good/src/tb/vcatrx_test_pkg.sv",
      "build/eco/octets_good/src/tb/vcatrx_tb.sv"
    ],
    "inc": [],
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
  "model": "build/eco/octets_good/src/tb/vcatrx_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "vcatrx_line"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "build/eco/octets_good/src/constraints/vcatrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_destuffer_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
