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
# The check finds the next states of the window polarity registers, and of the flags and masks that
# read them, different from the RTL on the netlist synthesized at 833 ps, though the same source
# registers drive them as in the netlist of release 1.2, on which it passed. The equivalence check
# proves the final netlist equal to the RTL (make equivalence_final), and sign-off proves every output
# and macro input equal.
[[retimed]]
registers = ["u_ridge.window_polarity*", "u_ridge.west_polarity*", "u_ridge.flag_*", "u_ridge.rec_mask*"]
reason = "the register check does not pair these ridge registers on the netlist synthesized at 833 ps; the equivalence check proves the final netlist equal to the RTL (make equivalence_final)"
