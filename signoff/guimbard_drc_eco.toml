# Release 2.1 ECO at 1.0 GHz
# Run from the root of the patched copy (make eco_signoff), where the design
# is the patched RTL, files.synth its synthesis, and the final layout the ECO's.
include = ["signoff/guimbard_drc.limits.toml", "signoff/block.toml", "signoff/eco.toml"]

[power]
workload = "test=workload"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
