# guimbard-drc clock trees

source flow/settings.tcl
source flow/bank_clocks.tcl
source flow/scan_order.tcl

# read the stitched placement at both corners
read_db $build_dir/3_stitch.odb
read_corner_libraries
set ::clock_tree_built 0
set cts_sdc $sdc_func
read_constraints $cts_sdc
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# estimate the tree wires on their own layer
set_wire_rc -clock -layer $clock_wire_layer

# build both trees
# The banks stay behind their own clock gates. The tree builder takes each
# gate as a leaf of the register tree; the bank branches move up the tree
# below.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# move the bank branches up the tree, then order the scan chains by clock
# leaf, both before hold repair
read_modes $cts_sdc
schedule_bank_clocks $report_dir/4_bank_clocks.rpt
order_scan_chains $report_dir/3_scan_chains.txt $report_dir/4_scan_chains.txt

# read the constraints again, with their derates, now that the port budgets
# can follow the tree
read_modes $cts_sdc
estimate_parasitics -placement
report_stage_timing cts_tree

# repair setup and hold at both corners, then the slews that hold buffers broke
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# report the trees
estimate_parasitics -placement
report_clock_trees $report_dir/4_cts_clocks.rpt
set timing_report $report_dir/4_cts_timing.rpt
file delete $timing_report
foreach corner $timing_corners {
  tee -file $timing_report -append [list report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1]
  tee -file $timing_report -append [list report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1]
}
report_stage_area cts
report_stage_timing cts

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
