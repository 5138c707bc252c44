# guimbard-drc functional mode

# core clock
# The specification's grade runs clk at 1,000 ps and the fast grade at 833 ps. The fast grade's
# configuration sets CLK_PERIOD, and the layout flow builds at the fast period.
set clk_period 1000
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
    set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock, asynchronous to the core clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls held low
# Layout sets FREE_SCAN_ENABLE to 1 and leaves scan_en free, so that repair also fixes hold on the
# shift paths. scan_mode stays low there too, because it is static in both modes, and freeing it
# would only add 1 GHz paths from its pin that no mode times.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(FREE_SCAN_ENABLE)] && $::env(FREE_SCAN_ENABLE)} {
    # scan_en changes only while the tester runs both clocks at 10 ns, so its paths get that
    # period here instead of one core cycle. Hold is still checked on them.
    set_max_delay 10000 -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# pixel input
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports s_pix_*]
set_input_delay {*}$outside -min 0 [get_ports s_pix_*]

# record output and its ready
set_input_delay {*}$outside -max 550 [get_ports m_rec_tready]
set_input_delay {*}$outside -min 0 [get_ports m_rec_tready]
set_output_delay {*}$outside -max 550 [get_ports {m_rec_tdata* m_rec_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_rec_tdata* m_rec_tvalid}]

# scan ports, at 40% of the core period
set scan_port_delay [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_port_delay [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ring ports
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4500 [get_ports {ring_sin ring_shift ring_capture ring_update}]
set_input_delay {*}$outside -min 0 [get_ports {ring_sin ring_shift ring_capture ring_update}]
set_output_delay {*}$outside -max 4500 [get_ports ring_sout]
set_output_delay {*}$outside -min 0 [get_ports ring_sout]

# asynchronous resets
# Each reset enters the two-flop synchronizer of its domain, which asserts and releases the domain's
# reset at a clock edge. The port is given its clock so that the first stage is an endpoint, but only
# a bound of one period of that clock is kept on its wire, and hold is not checked.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# Requests and acknowledges enter two-flop synchronizers. The rule and counter words change only when
# their acknowledge rises, and stay put through either reset until the request has fallen, so they are
# stable whenever the other side loads them. A bound of one core period keeps each settled well before
# it is used, and hold is not checked between the unrelated clocks.
set ring_synchronizers [get_pins {u_ring_regs.u_fetch_req_sync.sync_stage1_q*/D u_ring_regs.u_snap_ack_sync.sync_stage1_q*/D}]
set core_synchronizers [get_pins {u_rule_fetch.u_fetch_ack_sync.sync_stage1_q*/D u_rec_build.u_snap_req_sync.sync_stage1_q*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $ring_synchronizers
set_false_path -hold -from [get_clocks clk] -to $ring_synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to $core_synchronizers

# held rule word into the pending set
set hold_rules [get_cells u_ring_regs.hold_rules*]
set pending_rules [get_pins u_rule_fetch.pending_q*/D]
set_max_delay $clk_period -ignore_clock_latency -from $hold_rules -to $pending_rules
set_false_path -hold -from $hold_rules -to $pending_rules

# counter snapshot into the status fields of the chain
set snapshot [get_cells u_rec_build.snapshot*]
set status_fields [get_pins u_ring_regs.chain_status_q*/D]
set_max_delay $clk_period -ignore_clock_latency -from $snapshot -to $status_fields
set_false_path -hold -from $snapshot -to $status_fields

# scan outputs of chains that end in the ring domain
# Such a chain drives its scan output from a ring_clk register while the port is timed against clk, and
# at the fast grade's period the edges of the two clocks fall a few ps apart. Nothing reads scan_out in
# this mode, so the path keeps only the bound of one core period, and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports scan_out*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_ports scan_out*]

# scan chain into the ring domain
# A chain enters the ring domain through a lockup latch on clk, the only latches in the design. Its scan
# input is not used in this mode, so that path is bounded like the other crossings, once the chains exist.
set lockup_latches [all_registers -level_sensitive -cells]
if {[llength $lockup_latches] > 0} {
    set_max_delay $clk_period -ignore_clock_latency -from $lockup_latches -to [get_clocks ring_clk]
    set_false_path -hold -from $lockup_latches -to [get_clocks ring_clk]
}
