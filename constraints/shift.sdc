# guimbard-drc scan shift mode

# both clocks from the tester, in phase
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls held high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# core ports at 40% of the shift period
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n s_pix_* m_rec_tready scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 [get_ports {m_rec_tdata* m_rec_tvalid scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {m_rec_tdata* m_rec_tvalid scan_out*}]

# ring ports at 40% of the shift period
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_sin ring_shift ring_capture ring_update}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 [get_ports ring_sout]
set_output_delay {*}$outside -min 0 [get_ports ring_sout]

# functional crossings between clk and ring_clk
# Every flop loads its scan input in this mode, so nothing captures the functional crossing data.
# Hold is not checked there, because the two trees are balanced only within each clock.
set ring_synchronizers [get_pins {u_ring_regs.u_fetch_req_sync.sync_stage1_q*/D u_ring_regs.u_snap_ack_sync.sync_stage1_q*/D}]
set core_synchronizers [get_pins {u_rule_fetch.u_fetch_ack_sync.sync_stage1_q*/D u_rec_build.u_snap_req_sync.sync_stage1_q*/D}]
set_false_path -hold -from [get_clocks clk] -to $ring_synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to $core_synchronizers
set_false_path -hold -from [get_cells u_ring_regs.hold_rules*] -to [get_pins u_rule_fetch.pending_q*/D]
set_false_path -hold -from [get_cells u_rec_build.snapshot*] -to [get_pins u_ring_regs.chain_status_q*/D]
