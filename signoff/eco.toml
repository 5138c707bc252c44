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
