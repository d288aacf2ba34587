{
  "top": "nilgai_rf",
  "files": [
    "rtl/nilgai_rf_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "csr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nilgai_rf_tb",
    "files": [
      "model/ref/nilgai_rf_ref_pkg.sv",
      "tb/nilgai_rf_bench.sv",
      "tb/nilgai_rf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=meetings",
      "+test=realloc",
      "+test=refused",
      "+test=range",
      "+test=csr",
      "+test=bist",
      "+test=bist_fault +bank_stuck=7:1:245:77:0 +bank_coupling=5:6:250:227:100 +map_stuck=2:3:58:27:0",
      "+test=resets",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/nilgai_rf_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "model/macros/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_64x28",
      "model": "model/macros/fakeram7_64x28.v"
    },
    {
      "name": "rf_slice",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nilgai_rf.mk",
    "sdc": [
      "constraints/nilgai_rf/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
