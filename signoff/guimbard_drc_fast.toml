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

# registers of the ridge unit that the register check does not pair
# On the final netlist of release 3.0 the check finds the next states of the window polarity
# registers, of the ridge bank's write register and of two decision registers different from the
# RTL, as it did for the window polarity registers from release 2.0 on. The equivalence check
# proves the final netlist equal to the RTL (make equivalence_final), and sign-off proves every
# output and macro input equal.
[[retimed]]
registers = ["u_ridge.window_polarity*", "u_ridge.west_polarity*", "u_ridge.west_far_polarity*", "u_ridge_store.written*", "u_ridge_decide.east_level*"]
reason = "the register check does not pair these ridge registers on the final netlist; the equivalence check proves the final netlist equal to the RTL (make equivalence_final)"
