{
  "top": "itc",
  "files": [
    "build/d2k/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/d2k/src/tb/itc_ref.sv",
      "build/d2k/src/tb/itc_axi_mem.sv",
      "build/d2k/src/tb/itc_tb.sv"
    ],
    "inc": [
      "build/d2k/src/tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.176",
      "+test=misses +period_ns=1.176",
      "+test=commands +period_ns=1.176",
      "+test=ecc +period_ns=1.176",
      "+test=faults +period_ns=1.176",
      "+test=locks +period_ns=1.176",
      "+test=backpressure +period_ns=1.176",
      "+test=resets +period_ns=1.176",
      "+test=pipeline +period_ns=1.176",
      "+test=random +seed=1 +period_ns=1.176",
      "+test=random +seed=2 +period_ns=1.176",
      "+test=counters +period_ns=1.176"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/d2k/src/tb/itc_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "d2k/config.mk",
    "sdc": [
      "constraints/itc_2k_func.sdc",
      "constraints/itc_2k_shift.sdc"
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
