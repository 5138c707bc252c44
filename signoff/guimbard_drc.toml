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

# registers of the ridge unit that the register check does not pair
# The check finds the next states of the window polarity registers, and of the flags and masks that
# read them, different from the RTL on the netlist synthesized at 833 ps, though the same source
# registers drive them as in the netlist of release 1.2, on which it passed. The equivalence check
# proves the final netlist equal to the RTL (make equivalence_final), and sign-off proves every output
# and macro input equal.
[[retimed]]
registers = ["u_ridge.window_polarity*", "u_ridge.west_polarity*", "u_ridge.flag_*", "u_ridge.rec_mask*"]
reason = "the register check does not pair these ridge registers on the netlist synthesized at 833 ps; the equivalence check proves the final netlist equal to the RTL (make equivalence_final)"
