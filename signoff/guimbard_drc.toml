include = ["signoff/guimbard_drc.limits.toml", "signoff/block.toml"]

[power]
workload = "test=workload"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
