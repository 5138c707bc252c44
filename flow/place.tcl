# guimbard-drc placement

source flow/settings.tcl

# read the floorplan and its constraints
read_db $build_dir/2_floorplan.odb
read_libraries $setup_corner
set ::clock_tree_built 0
read_constraints $sdc_func
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# stop on unconstrained endpoints, unclocked registers and loops
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops \
  -generated_clocks -multiple_clock}
if {[string trim $setup_log] ne ""} {
  error "check_setup is not clean"
}

# check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name $box
}
puts "Place: [expr {[llength $macro_boxes] / 2}] macros fixed, inside the core and apart"

# place the pins near their cells
global_placement -skip_io -density $place_density
source flow/pin_regions.tcl
constrain_pins
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# place the cells for timing
global_placement -timing_driven -density $place_density

# add the spare groups beside their units
source flow/spares.tcl

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# legalize
detailed_placement
check_placement -verbose

# check the supply connections
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# report the utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "Place: cells and taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# report timing at the slow corner
estimate_parasitics -placement
set timing_report $report_dir/3_place_timing.rpt
file delete $timing_report
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
} {
  tee -file $timing_report -append $command
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
