include = ["signoff/guimbard_drc.limits.toml", "signoff/block.toml"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
