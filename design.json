{
  "top": "dmc_top",
  "files": [
    "rtl/common/dmc_pkg.sv",
    "rtl/common/dmc_[!p]*.sv",
    "rtl/port/*.sv",
    "rtl/sched/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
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
    "fakeregfile_64x64",
    "dmc_port",
    "dmc_sched"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_top/config.mk",
    "sdc": [
      "constraints/dmc_top.func.sdc"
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
