include = "signoff/guimbard_drc.limits.toml"
design = "design.json"

[files]
synth = "build/guimbard_drc/synth/guimbard_drc.v"
def = "build/guimbard_drc/6_final.def"
gds = "build/guimbard_drc/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM banks, simulated by the project's own model
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; functional mode holds scan_en and scan_mode low"

[power]
workload = "test=workload"
