# guimbard-drc sign-off settings of both grades

design = "design.json"

[files]
synth = "build/guimbard_drc/synth/guimbard_drc.v"
def = "build/guimbard_drc/6_final.def"
gds = "build/guimbard_drc/6_final.gds"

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
reason = "the hold register loads only when the ring side raises the acknowledge to a new fetch request outside reset, and a ring reset neither clears it nor raises the acknowledge, which falls only after the request; the core loads it only while its request is up and it sees the synchronized acknowledge, so the word is stable whenever the core can load it"

[[crossing]]
scheme = "qualified"
from = ["u_rec_build.snapshot"]
reason = "the snapshot register loads only when the core raises the acknowledge to a new snapshot request outside reset, and a core reset neither reloads it nor raises the acknowledge, which falls only after the request; the chain loads it only while its request is up and it sees the synchronized acknowledge, so the word is stable whenever the chain can load it"

# lockup latch of the ring chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain enters the ring domain; it is transparent while clk is low and holds through the core clock's edge"

# own checks on bad inputs
[[fault]]
name = "floorplan_final_pin"
build = "tests/cases/faults/move_pin build/guimbard_drc/6_final.def 's_pix_tdata[3]'"
command = "scripts/check_floorplan build/guimbard_drc/6_final.def"
says = "FAIL pins: s_pix_tdata[3] on east, planned west"
needs = ["build/guimbard_drc/6_final.def"]

[[fault]]
name = "floorplan_stitch_pin"
build = "tests/cases/faults/move_pin build/guimbard_drc/3_stitch.def 'scan_out[5]'"
command = "scripts/check_floorplan build/guimbard_drc/3_stitch.def"
says = "FAIL pins: scan_out[5] on north, planned south"
needs = ["build/guimbard_drc/3_stitch.def"]

[[fault]]
name = "scan_chain_short"
build = "tests/cases/faults/cut_chain build/guimbard_drc/6_final.v build/guimbard_drc/reports/4_scan_chains.txt 3 300"
command = "scripts/scan_shift_check -work build/guimbard_drc/scan_shift build/guimbard_drc/6_final.v build/guimbard_drc/reports/4_scan_chains.txt"
says = "a known bit before them, pattern seen after"
needs = ["build/guimbard_drc/6_final.v"]

[[fault]]
name = "xprop_no_core_reset"
build = "tests/cases/faults/no_core_reset tests/cases/core_reset"
command = "scripts/xprop_check"
says = "ring_sout is unknown"

[[fault]]
name = "reset_port_set_pin"
build = "tests/cases/faults/reset_set_pin build/guimbard_drc/6_final.v u_core_reset.u_sync.sync_stage2_q rst_n"
command = "scripts/reset_paths build/guimbard_drc/6_final.v"
says = "rst_n also reaches u_core_reset.u_sync.sync_stage2_q"
needs = ["build/guimbard_drc/6_final.v"]

[[fault]]
name = "ratios_ungated_flops"
build = "tests/cases/faults/ungate_flops build/guimbard_drc/6_final.v 0.1"
command = "scripts/design_ratios build/guimbard_drc/6_final.v"
says = "% of flops are behind clock gates"
needs = ["build/guimbard_drc/6_final.v"]

[[fault]]
name = "ratios_slvt_share"
build = "tests/cases/faults/slvt_swap build/guimbard_drc/6_final.v 0.4"
command = "scripts/design_ratios build/guimbard_drc/6_final.v"
says = "SLVT is 40.0% of cells"
needs = ["build/guimbard_drc/6_final.v"]

[[fault]]
name = "power_busy_idle"
build = "tests/cases/faults/busy_idle build/guimbard_drc/power/activity"
command = "scripts/power_ratios -def build/guimbard_drc/6_final.def -spef build/guimbard_drc/handoff/guimbard_drc.spef -activity build/guimbard_drc/power/activity -out build/guimbard_drc/power"
says = "FAIL: idle is 100.0% of full load"
needs = ["build/guimbard_drc/6_final.def", "build/guimbard_drc/handoff/guimbard_drc.spef", "build/guimbard_drc/power/activity/full.saif", "build/guimbard_drc/power/activity/half.saif", "build/guimbard_drc/power/activity/idle.saif"]

[[fault]]
name = "abstract_without_vdd"
build = "tests/cases/faults/drop_supply_pin build/guimbard_drc/handoff/guimbard_drc.lef VDD"
command = "make check_views"
says = "VDD is no pin"
needs = ["build/guimbard_drc/handoff/guimbard_drc.lef", "build/guimbard_drc/handoff/guimbard_drc.v", "build/guimbard_drc/handoff/guimbard_drc_SS.lib", "build/guimbard_drc/handoff/guimbard_drc_FF.lib", "build/guimbard_drc/handoff_straps.txt"]

# 1,001 planted buffers exceed the limit whatever the layout holds
[[fault]]
name = "hold_buffers_over_limit"
build = "tests/cases/faults/add_hold_buffers build/guimbard_drc/6_final.def 1001"
command = "scripts/hold_buffers -def build/guimbard_drc/6_final.def -spef build/guimbard_drc/handoff/guimbard_drc.spef -out build/guimbard_drc/reports/hold_buffers.rpt"
says = "over the limit of 1000"
needs = ["build/guimbard_drc/6_final.def", "build/guimbard_drc/handoff/guimbard_drc.spef"]

# 16 buffers before a register's or a bank gate's clock pin delay it by about 170 ps at FF,
# far past the skew and lead limits whatever the tree holds
[[fault]]
name = "clock_skew_late_register"
build = "tests/cases/faults/delay_clock_pin build/guimbard_drc/6_final.def u_core_reset.u_sync.sync_stage1_q CLK 16"
command = "scripts/clock_skew -report build/guimbard_drc/reports/clock_skew.rpt build/guimbard_drc/6_final.def build/guimbard_drc/handoff/guimbard_drc.spef"
says = "over the limit of 20 ps, latest u_core_reset.u_sync.sync_stage1_q"
needs = ["build/guimbard_drc/6_final.def", "build/guimbard_drc/handoff/guimbard_drc.spef"]

[[fault]]
name = "hold_buffers_bank_lead"
build = "tests/cases/faults/delay_clock_pin build/guimbard_drc/6_final.def 'u_state_store.gen_bank[2].u_bank.u_bank_gate.u_icg' CLK 16"
command = "scripts/hold_buffers -def build/guimbard_drc/6_final.def -spef build/guimbard_drc/handoff/guimbard_drc.spef -out build/guimbard_drc/reports/hold_buffers.rpt"
says = "under the limit of 35 ps, at u_state_store.gen_bank[2].u_bank.u_ram/clk"
needs = ["build/guimbard_drc/6_final.def", "build/guimbard_drc/handoff/guimbard_drc.spef"]
