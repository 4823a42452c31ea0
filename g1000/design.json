{
  "top": "itc",
  "files": [
    "build/g1000/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mgmt",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itc_tb",
    "files": [
      "build/metal/src/tb/itc_ref.sv",
      "build/metal/src/tb/itc_axi_mem.sv",
      "build/metal/src/tb/itc_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=misses +period_ns=1.0",
      "+test=commands +period_ns=1.0",
      "+test=ecc +period_ns=1.0",
      "+test=faults +period_ns=1.0",
      "+test=locks +period_ns=1.0",
      "+test=backpressure +period_ns=1.0",
      "+test=resets +period_ns=1.0",
      "+test=pipeline +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=counters +period_ns=1.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/src/tb/itc_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "g1000/config.mk",
    "sdc": [
      "constraints/itc_g1000_func.sdc",
      "constraints/itc_g1000_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_mtps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
