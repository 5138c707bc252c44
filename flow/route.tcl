# guimbard-drc routing

source flow/settings.tcl

# read the clock trees at both corners
read_db $build_dir/4_cts.odb
read_corner_libraries
set route_sdc $sdc_func
read_modes $route_sdc
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# route globally
# Without -allow_congestion the router stops here on overflow, and the
# congestion report and the placement pictures show where.
set groute_report $report_dir/5_groute.rpt
tee -file $groute_report [list global_route -guide_file $build_dir/5_route.guide \
  -congestion_report_file $report_dir/5_groute_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_stage_timing groute

# repair what the global routes broke, then route the changes again
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
check_placement -verbose
tee -file $groute_report -append [list global_route -guide_file $build_dir/5_route.guide \
  -congestion_report_file $report_dir/5_groute_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_stage_timing groute_repair
report_hold_ends 5_groute

# stop on a setup miss that detailed routing will not recover
set setup_slack [worst_slack -max -corner $setup_corner]
if {$setup_slack < $route_setup_floor} {
  error "setup slack $setup_slack ps at global route is under $route_setup_floor ps"
}

# fill every gap in the rows
# The fill goes in ahead of detailed routing, so that the router works
# around the decap cells' metal.
filler_placement $fill_masters
global_connect
check_placement -verbose

# route in detail
set_thread_count $route_threads
detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set_thread_count $threads

# count what is left: rule markers, antennas and wiring faults
set marker_count 0
if {[file exists $report_dir/5_route_drc.rpt]} {
  set fh [open $report_dir/5_route_drc.rpt]
  set marker_count [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
}
set antenna_count [check_antennas -report_file $report_dir/5_route_antenna.rpt]
set wiring_count [check_wiring]
puts "Route: $marker_count rule markers, $antenna_count antenna violations, $wiring_count wiring faults"

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# connect the supply pins and check the rows
global_connect
check_placement -verbose
report_stage_area route

# The extraction below drops the router's patches, so the routed database is
# written first. The closing ECO makes the final database from it.
write_db $build_dir/6_routed.odb
write_def $build_dir/6_routed.def
write_verilog $build_dir/6_routed.v

# time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set timing_report $report_dir/6_final_timing.rpt
file delete $timing_report
foreach corner $timing_corners {
  tee -file $timing_report -append [list report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1]
  tee -file $timing_report -append [list report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1]
}
report_clock_trees $report_dir/6_final_clocks.rpt
report_stage_timing route
report_hold_ends 6_final
