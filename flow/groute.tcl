# guimbard-drc global route for congestion

source flow/settings.tcl

# read the placement and its constraints
read_db $build_dir/3_place.odb
read_libraries $setup_corner
set ::clock_tree_built 0
read_constraints $sdc_func
source $rc_tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# route and keep the usage table
tee -file $report_dir/groute.rpt [list global_route -guide_file $build_dir/groute.guide \
  -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion -verbose]

# report timing with the global routes
estimate_parasitics -global_routing
tee -file $report_dir/groute.rpt -append {report_worst_slack -max -digits 1}
tee -file $report_dir/groute.rpt -append {report_tns -digits 1}
