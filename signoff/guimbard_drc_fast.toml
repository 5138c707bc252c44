include = ["signoff/guimbard_drc_fast.limits.toml", "signoff/block.toml"]

# modes, the functional one at the fast grade's period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
