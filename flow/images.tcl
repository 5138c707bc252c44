# guimbard-drc layout pictures

source flow/settings.tcl

# read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_libraries $setup_corner
read_def $build_dir/3_place.def

# draw the placed cells without the supply straps
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $report_dir/layout.png]

# draw the congestion
# The pictures are drawn from the DEF, which holds no global routes, so the
# placement is routed again here.
source $rc_tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -allow_congestion
save_image -resolution 0.4 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  [file normalize $report_dir/congestion.png]
