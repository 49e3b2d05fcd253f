include = "signoff/dmc_sched.limits.toml"
design = "designs/dmc_sched.json"
