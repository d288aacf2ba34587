{
  "top": "rf_slice",
  "files": [
    "rtl/nilgai_rf_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nilgai_rf_tb",
    "files": [
      "rtl/top/*.sv",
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
    ],
    "instance": "dut.u_slice0"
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rf_slice.mk",
    "sdc": [
      "constraints/rf_slice/func.sdc"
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
