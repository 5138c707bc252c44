# pin regions by side

# Derive each side's stretch from the placed banks, so that every stage
# that places pins keeps them where the floorplan put them.
proc constrain_pins {} {
  global macro_master macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]

  # find the gap, the east region and the state channel
  set gap_low [$core yMin]
  set gap_high [$core yMax]
  set east_llx [$core xMin]
  set state_west {}
  set state_east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
      set gap_low [expr {max($gap_low, [$box yMax])}]
    } else {
      set gap_high [expr {min($gap_high, [$box yMin])}]
    }
    set east_llx [expr {max($east_llx, [$box xMax])}]
    if {[regexp {state_store} [$inst getName]]} {
      lappend state_west [$box xMax]
      lappend state_east [$box xMin]
    }
  }
  set to_um [expr {1.0 / $dbu}]
  set gap_low [expr {$gap_low * $to_um + $macro_halo_y}]
  set gap_high [expr {$gap_high * $to_um - $macro_halo_y}]
  set east_llx [expr {$east_llx * $to_um + $macro_halo_x}]
  set east_urx [expr {[$core xMax] * $to_um}]
  set channel_llx [expr {[tcl::mathfunc::min {*}$state_west] * $to_um + $macro_halo_x}]
  set channel_urx [expr {[tcl::mathfunc::max {*}$state_east] * $to_um - $macro_halo_x}]

  set_io_pin_constraint -pin_names [get_ports s_pix_*] -region [format left:%.3f-%.3f $gap_low $gap_high]
  set_io_pin_constraint -pin_names [get_ports m_rec_*] -region right:*
  set_io_pin_constraint -pin_names [get_ports ring_*] -region [format top:%.3f-%.3f $east_llx $east_urx]
  set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region [format bottom:%.3f-%.3f $channel_llx $channel_urx]
  set_io_pin_constraint -pin_names [get_ports scan_*] -region [format bottom:%.3f-%.3f $east_llx $east_urx]
}
