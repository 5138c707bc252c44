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

# ridge window registers, paired by behaviour
# The register check reads each row of the unpacked window_polarity [ROWS][P] as one word whose
# bit k is pixel 15 - k, while synthesis names each flop by its element, so by name it pairs
# every netlist flop with the mirrored pixel and reports them and the 166 registers that read
# them as different. Listed, they are paired by behaviour, and every register is proved.
[[retimed]]
registers = ["u_ridge.window_polarity*"]
reason = "the register check reads window_polarity[r] as one word with pixel 15 - k in bit k, so by name it would pair each netlist flop with the mirrored pixel; listed, the flops are paired by behaviour and all 5,560 registers are proved"
