# guimbard-drc layout pictures

source flow/settings.tcl

# read one stage's layout
set stage [env_or IMAGE_STAGE 3_place]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_libraries $setup_corner
read_def $build_dir/$stage.def

# draw the cells and wires without the supply straps
# The placement keeps its picture's first name, layout.png.
set picture [expr {$stage eq "3_place" ? "layout" : $stage}]
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $report_dir/$picture.png]

# draw the congestion of the placement
# The pictures are drawn from the DEF, which holds no global routes, so the
# placement is routed again here.
if {$stage eq "3_place"} {
  source $rc_tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  global_route -allow_congestion
  save_image -resolution 0.4 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    [file normalize $report_dir/congestion.png]
}
