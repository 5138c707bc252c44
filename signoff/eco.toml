# Release 2.1 ECO settings of both grades

# the routed layout of release 2.0, which the ECO starts from
[frozen]
start = "build/guimbard_drc/frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The ECO removes the old drivers of the 32 flag registers' D pins, which
# the patch leaves without loads (scripts/eco_patch, cells removed).
except = ["_27779_", "_27780_", "_27781_", "_27782_", "_27783_", "_27784_", "_27785_", "_27786_", "_27787_", "_27788_", "_27789_", "_27790_", "_27791_", "_27792_", "_27793_", "_27794_"]
reason = "the listed gates drove the D pins of u_ridge.flag_copper and u_ridge.flag_space in release 2.0; the ECO connects those pins to its own logic and removes them, as the netlist change lists them"

# ECO targets, from the plan that scripts/eco_patch reports before the stage runs
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 736

[[goal]]
figure = "nets_rerouted"
max = 1453

# registers of the ridge unit that the register check does not pair
# On the ECO's netlist the check reports, in its own words:
#   differs registers u_ridge.window_polarity[0][0] to [2][15] (48)
#   differs registers u_ridge.west_polarity[0] to [2] (3)
#   differs registers u_ridge.flag_copper, flag_space, flag_end_point and flag_junction [0] to [15] (64)
# and leaves five rec_mask bits undecided, which rest on its random runs. The
# flag_width registers, which release 2.0's entry held, pair. The equivalence
# check proves the ECO's final netlist equal to the patched RTL (make
# equivalence_final in the patched copy), and sign-off's equivalence proves it
# equal to the patched synthesis.
[[retimed]]
registers = ["u_ridge.window_polarity*", "u_ridge.west_polarity*", "u_ridge.flag_copper*", "u_ridge.flag_space*", "u_ridge.flag_end_point*", "u_ridge.flag_junction*"]
reason = "the register check does not pair these ridge registers on the ECO's netlist; the equivalence check proves the final netlist equal to the patched RTL (make equivalence_final in the patched copy)"

# a change outside the ridge unit in the netlist that the ECO starts from
[[fault]]
name = "eco_patch_outside_unit"
build = "tests/cases/faults/invert_d build/guimbard_drc/frozen/6_final.v 'u_rec_build.seq_q[1]'"
command = "scripts/eco_patch --old build/guimbard_drc/frozen/6_final.v --new build/guimbard_drc/synth/guimbard_drc.v --out build/guimbard_drc/eco_fault.eco --report build/guimbard_drc/eco_fault.rpt"
says = "is outside u_ridge.*"
needs = ["build/guimbard_drc/frozen/6_final.v", "build/guimbard_drc/synth/guimbard_drc.v"]
