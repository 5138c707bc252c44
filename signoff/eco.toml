# Release 2.1 ECO settings of both grades

# the routed layout of release 2.0, which the ECO starts from
[frozen]
start = "build/guimbard_drc/frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["FILLER_*"]
reason = "FILLER_* are fill and decap cells of release 2.0 that the ECO takes out where its own cells go"

# ECO targets, from the ECO's plan before the stage ran
[[goal]]
figure = "cells_moved"
max = 0
