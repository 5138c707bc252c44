# guimbard-drc spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# find the store columns, the gap between the bank rows and the east region
set core [$block getCoreArea]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set gap_low [$core yMin]
set gap_high [$core yMax]
set east_llx [$core xMin]
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend columns [lindex [split [$inst getName] .] 0] [list [$box xMin] [$box xMax]]
  if {[$box yMin] < $middle} {
    set gap_low [expr {max($gap_low, [$box yMax] + $halo_y)}]
  } else {
    set gap_high [expr {min($gap_high, [$box yMin] - $halo_y)}]
  }
  set east_llx [expr {max($east_llx, [$box xMax] + $halo_x)}]
}

# Box of a region in dbu: the west end of the gap up to the first channel, a
# store's channel over the full height, or the east region.
proc region_box {where} {
  global core columns gap_low gap_high east_llx halo_x bank_stores
  if {$where eq "west"} {
    foreach store $bank_stores {
      if {[dict exists $columns $store]} {
        set west_edge [tcl::mathfunc::min {*}[lmap column [dict get $columns $store] {lindex $column 1}]]
        return [list [$core xMin] $gap_low [expr {$west_edge + $halo_x}] $gap_high]
      }
    }
    return [list [$core xMin] $gap_low $east_llx $gap_high]
  }
  if {$where eq "east"} {
    return [list $east_llx [$core yMin] [$core xMax] [$core yMax]]
  }
  if {![dict exists $columns $where]} {
    return {}
  }
  set column_edges [dict get $columns $where]
  set channel_llx [tcl::mathfunc::min {*}[lmap column $column_edges {lindex $column 1}]]
  set channel_urx [tcl::mathfunc::max {*}[lmap column $column_edges {lindex $column 0}]]
  return [list [expr {$channel_llx + $halo_x}] [$core yMin] [expr {$channel_urx - $halo_x}] [$core yMax]]
}

# Add one group at (x, y) in dbu, every input on the group's tie-low net.
# The tie-high cell stays open, for a fix that needs a constant one.
proc add_spare_group {name x y} {
  global block db spare_group tie_low_master tie_low_port tie_high_master
  set tie_net [odb::dbNet_create $block ${name}_low]
  set cells {}
  set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] ${name}_tielo]
  [$tie findITerm $tie_low_port] connect $tie_net
  lappend cells $tie [odb::dbInst_create $block [$db findMaster $tie_high_master] ${name}_tiehi]
  set index 0
  foreach {master count} $spare_group {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
      incr index
    }
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  return $cells
}

# place the groups of each region
# The units' cells in a region are cut by y into as many slices as it has
# groups, and a group goes to the median point of its slice, so that the
# groups follow the logic along the channel.
set report_lines {}
set group_count 0
set cell_count 0
set totals [dict create]
foreach {region where members count} $spare_regions {
  set box [region_box $where]
  if {$box eq ""} {
    puts "Spares: no store $where, $region gets no group"
    continue
  }
  lassign $box llx lly urx ury
  set points {}
  foreach inst [$block getInsts] {
    if {![regexp {^([^.]+)\.} [$inst getName] -> unit] || $unit ni $members || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] == 0} {
    puts "Spares: no cells of $members in $region, its groups go to its middle"
    set points [list [list [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]]]
  }
  set points [lsort -integer -index 1 $points]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $points] / $count}]
    set last [expr {max($first, ($part + 1) * [llength $points] / $count - 1)}]
    set slice [lrange $points $first $last]
    set xs [lsort -integer [lmap point $slice {lindex $point 0}]]
    set ys [lsort -integer [lmap point $slice {lindex $point 1}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set cells [add_spare_group spare_${region}_$part $x $y]
    foreach inst $cells {
      dict incr totals [[$inst getMaster] getName]
    }
    incr group_count
    incr cell_count [llength $cells]
    lappend report_lines [format "%-14s %d %9.3f %9.3f %3d %5d" $region $part \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $cells] [llength $slice]]
  }
}

# write the report
set area 0.0
set fh [open $report_dir/3_spares.rpt w]
puts $fh "# region group x y cells unit_cells, the seed point in um before legalization and the unit cells that placed it"
puts $fh [join $report_lines \n]
puts $fh "\n# master count"
dict for {master count} $totals {
  set lef_master [$db findMaster $master]
  set area [expr {$area + $count * [$lef_master getWidth] * [$lef_master getHeight] / double($dbu * $dbu)}]
  puts $fh [format "%-22s %4d" $master $count]
}
set tie_count [expr {2 * $group_count}]
set summary [format "Spares: %d groups, %d gates and %d tie cells, %d cells, %.1f um2, inputs tied low, outputs open, dont_touch" \
  $group_count [expr {$cell_count - $tie_count}] $tie_count $cell_count $area]
puts $fh "\n$summary"
close $fh
puts $summary
