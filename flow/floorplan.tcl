# guimbard-drc floorplan

source flow/settings.tcl

# read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_libraries $setup_corner
read_verilog $build_dir/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum the cell and macro areas
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# sort the banks by store and index
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master ||
      ![regexp {^([^.]+)\.\D*(\d+)} $name -> store index] ||
      $store ni $bank_stores || $index > 3 || [info exists bank($store,$index)]} {
    error "macro $name is no bank of its own in a known store"
  }
  set bank($store,$index) $inst
}
set stores {}
foreach store $bank_stores {
  set count [llength [array names bank $store,*]]
  if {$count == 4} {
    lappend stores $store
  } elseif {$count > 0} {
    error "store $store holds $count banks, not 4"
  }
}
puts "Floorplan: [llength $macros] banks in [llength $stores] stores, west to east: $stores"

# count the spare groups of the regions that the plan holds
set spare_groups 0
foreach {region where members count} $spare_regions {
  if {$where in {west east} || $where in $stores} {
    incr spare_groups $count
  }
}
set spare_area 0.0
set spare_cells 0
foreach {master count} [concat $spare_group [list $tie_low_master 1 $tie_high_master 1]] {
  set spare_master [$db findMaster $master]
  set spare_area [expr {$spare_area + $spare_groups * $count * [$spare_master getWidth] * [$spare_master getHeight] / double($dbu * $dbu)}]
  incr spare_cells [expr {$spare_groups * $count}]
}

# size the core
# The scan swap is counted from the netlist, and cell_growth covers the
# repairs up to placement. The taps take a share of the core itself.
set growth [expr {(1.0 + $scan_area / $cell_area) * $cell_growth}]
set target_area [expr {($cell_area * $growth + $spare_area + $macro_area) / ($utilization - $tap_share)}]
puts [format "Floorplan: %d cells, %.1f um2, scan swap +%.1f um2, growth %.3f, %.1f um2 at placement" \
  $cell_count $cell_area $scan_area $growth [expr {$cell_area * $growth}]]
puts [format "Floorplan: %d spare groups, %d cells, %.1f um2" $spare_groups $spare_cells $spare_area]
puts [format "Floorplan: %d macros, %.1f um2, taps %.2f%% of the core, core target %.1f um2 at %.0f%%" \
  [llength $macros] $macro_area [expr {100 * $tap_share}] $target_area [expr {100 * $utilization}]]
if {$core_height eq ""} {
  set core_height [expr {sqrt($target_area / $aspect_ratio)}]
}

# snap the core to rows and sites
set site_master [$db findMaster $tap_master]
set site_width [[$site_master getSite] getWidth]
set row_height [[$site_master getSite] getHeight]
set macro_master_db [$db findMaster $macro_master]
set macro_width [$macro_master_db getWidth]
set macro_height [$macro_master_db getHeight]
set margin [expr {round($core_margin * $dbu)}]

# Pick the row count nearest the target for which the north macros keep
# their M4 pins on the M4 tracks. The platform's track script gives the
# pattern, and the core margin already puts the south macros on track.
set fh [open $tracks_tcl]
set track_text [read $fh]
close $fh
regexp {make_tracks M4 [^\n]*-y_offset (\S+) -y_pitch (\S+)} $track_text -> m4_offset m4_pitch
set m4_offset [expr {round($m4_offset * $dbu)}]
set m4_pitch [expr {round($m4_pitch * $dbu)}]
foreach mterm [$macro_master_db getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [[lindex [$mterm getMPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    break
  }
}
proc north_on_track {rows} {
  global margin row_height macro_height pin_y m4_offset m4_pitch
  set y [expr {$margin + $rows * $row_height - $macro_height + $pin_y}]
  return [expr {($y - $m4_offset) % $m4_pitch == 0}]
}
set target_rows [expr {round($core_height * $dbu / $row_height)}]
for {set step 0} {$step < 64} {incr step} {
  if {[north_on_track [expr {$target_rows + $step}]]} {
    set rows [expr {$target_rows + $step}]
    break
  }
  if {[north_on_track [expr {$target_rows - $step}]]} {
    set rows [expr {$target_rows - $step}]
    break
  }
}
set south_pin_y [expr {$margin + $macro_height - $pin_y}]
if {($south_pin_y - $m4_offset) % $m4_pitch != 0} {
  puts "Warning: the south macros' M4 pins are off the M4 tracks"
}
set core_h [expr {$rows * $row_height}]
if {$core_width eq ""} {
  set core_width [expr {$core_h * $aspect_ratio / $dbu}]
}
set core_w [expr {round($core_width * $dbu / $site_width) * $site_width}]
if {$core_h < 2 * $macro_height + 2 * round($macro_halo_y * $dbu)} {
  error "core height [expr {$core_h / double($dbu)}] um leaves no gap between the macro rows"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {($core_w + 2 * $margin) / double($dbu)}] [expr {($core_h + 2 * $margin) / double($dbu)}]] \
  -core_area [list $core_margin $core_margin [expr {($core_w + $margin) / double($dbu)}] [expr {($core_h + $margin) / double($dbu)}]]
source $tracks_tcl

set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
puts [format "Floorplan: core %.3f x %.3f um (%d rows), width/height %.3f, gap between macro rows %.2f um" \
  [expr {$core_w / double($dbu)}] [expr {$core_h / double($dbu)}] $rows \
  [expr {double($core_w) / $core_h}] [expr {($core_h - 2 * $macro_height) / double($dbu)}]]

# place the banks
# Two columns a store, in data-flow order from the west. In each store the
# west column is mirrored so that both face the channel between them. Even
# banks go north.
set channel [expr {round($macro_channel * $dbu / $site_width) * $site_width}]
set back_gap [expr {round($macro_back_gap * $dbu / $site_width) * $site_width}]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set north_y [expr {$core_ury - $macro_height}]
set south_y $core_lly
set x $core_llx
foreach store $stores {
  set column(west) $x
  set column(east) [expr {$x + $macro_width + $channel}]
  foreach {index side y orient} [list \
      0 west $north_y MY \
      1 west $south_y R180 \
      2 east $north_y R0 \
      3 east $south_y MX] {
    set inst $bank($store,$index)
    $inst setOrient $orient
    $inst setLocation $column($side) $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  }
  set x [expr {$column(east) + $macro_width + $back_gap}]
}
set east_llx [expr {$x - $back_gap}]
if {$east_llx >= $core_urx} {
  error "the macro columns leave no east region"
}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Floorplan: %-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "Floorplan: east region %.2f um wide" [expr {($core_urx - $east_llx) / double($dbu)}]]

# cut the rows and insert taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width

# project the utilization at placement
set tap_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr tap_count
  }
}
set core_um2 [expr {double($core_w) * $core_h / ($dbu * $dbu)}]
puts [format "Floorplan: %d taps, %.1f um2, projected utilization %.1f%%" $tap_count $tap_area \
  [expr {100 * ($cell_area * $growth + $spare_area + $tap_area + $macro_area) / $core_um2}]]

# place the pins by side
source flow/pin_regions.tcl
constrain_pins
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# swap in scan flops
source flow/scan_swap.tcl

# connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the power grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
set grid_layers $rail_layers
foreach {layer width spacing pitch} $supply_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset [expr {$pitch / 4}]
  lappend grid_layers $layer
}
foreach lower [lrange $grid_layers 0 end-1] upper [lrange $grid_layers 1 end] {
  if {[dict exists $supply_cut_pitch $lower]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $supply_cut_pitch $lower]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# The macros' supply pins are M4 bars across their width, and the core's M5
# straps pass over them.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# count the vias onto each macro's M4 supply pins
foreach inst $macros {
  set box [$inst getBBox]
  set counts {}
  foreach net_name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4" &&
            [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr count
        }
      }
    }
    if {$count == 0} {
      error "no strap reaches the $net_name pins of [$inst getName]"
    }
    lappend counts $net_name $count
  }
  puts [format "Floorplan: %-40s M4 supply vias %s %d, %s %d" [$inst getName] {*}$counts]
}

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
