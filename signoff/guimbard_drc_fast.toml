include = ["signoff/guimbard_drc_fast.limits.toml", "signoff/block.toml"]

# the workload's activity at the fast grade's clock
[power]
workload = "test=workload +period_ns=0.833"

# modes, the functional one at the fast grade's period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
