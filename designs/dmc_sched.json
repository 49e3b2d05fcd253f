{
  "top": "dmc_sched",
  "files": [
    "rtl/common/dmc_pkg.sv",
    "rtl/common/dmc_[!p]*.sv",
    "rtl/sched/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmc_tb",
    "files": [
      "rtl/port/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_sched",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=slots",
      "+test=mode",
      "+test=hazard",
      "+test=refresh",
      "+test=table",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +seed=5",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scheduler.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_sched/config.mk",
    "sdc": [
      "constraints/dmc_sched.func.sdc"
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
