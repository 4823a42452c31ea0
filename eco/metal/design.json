{
  "top": "itc",
  "files": [
    "build/metal/src/rtl/*.v"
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
      "+test=workload",
      "+test=misses",
      "+test=commands",
      "+test=ecc",
      "+test=faults",
      "+test=locks",
      "+test=backpressure",
      "+test=resets",
      "+test=pipeline",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counters"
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
    "config": "r12/config.mk",
    "sdc": [
      "constraints/itc_func.sdc",
      "constraints/itc_shift.sdc"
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
