# guimbard-drc ECO cells picture

source flow/settings.tcl

# read the ECO's layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_libraries $setup_corner
read_def $build_dir/6_final.def

# count the ECO's cells
set block [ord::get_db_block]
set eco_count 0
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    incr eco_count
  }
}
if {$eco_count == 0} {
  error "no ECO cell in $build_dir/6_final.def"
}
puts "eco_image: $eco_count ECO cells"

# draw the die with the macros and the ECO's cells alone
# The other standard cells are taken out of the picture's copy of the layout,
# because a highlight does not show in a picture drawn without a window.
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution 0.15 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  [file normalize $report_dir/eco_cells.png]
