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

# resets, each released through its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset port enters the two-flop synchronizer u_core_reset, which asserts and releases the core reset at a clk edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset port enters the two-flop synchronizer u_ring_reset, which asserts and releases the ring reset at a ring_clk edge"

# handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_rule_fetch.fetch_req", "u_ring_regs.fetch_ack", "u_ring_regs.snap_req", "u_rec_build.snap_ack"]
reason = "four-phase rule fetch and counter snapshot handshakes, each level through a two-flop synchronizer"

# scan output of the ring chain
# This entry comes before the held data, so that it takes whichever ring register ends a chain.
[[crossing]]
scheme = "static"
from = ["u_ring_regs.*"]
to = ["scan_out"]
reason = "scan_out carries a scan chain only in the shift mode, where both clocks run in phase; in the functional mode nothing reads it"

# data held stable while its handshake is up
[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.hold_rules"]
reason = "the hold register does not change while the fetch request is high; the core loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_rec_build.snapshot"]
reason = "the snapshot register does not change while the snapshot acknowledge is high; the chain loads it on the synchronized acknowledge"

# lockup latch of the ring chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain enters the ring domain; it is transparent while clk is low and holds through the core clock's edge"
