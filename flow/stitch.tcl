# guimbard-drc scan stitching

source flow/settings.tcl
source flow/scan_order.tcl

# read the placement and its constraints
read_db $build_dir/3_place.odb
read_corner_libraries
set ::clock_tree_built 0
read_constraints $sdc_func
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# Follow a clock pin back through buffers, inverters and clock gates to its
# port. Returns the port and whether the way inverts.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      error "clock pin of [[$iterm getInst] getName] is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] is over 32 cells deep"
}

# Split a count into nearly equal parts.
proc even_sizes {count parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
  }
  return $sizes
}

# Create a placed cell near a point, for the legalizer to settle.
proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the net on an output pin, creating one if the pin is open.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# buffer the inputs that meet logic directly
# Synthesis left a few inputs on gates, and every port that switches needs
# a buffer of its own. Repair would take out a buffer that it finds needless,
# so the port buffers are kept dont_touch.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" ||
      [$bterm getName] in [list $scan_core_clock $scan_ring_clock]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {\W} [$bterm getName] _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_master \
      -buffer_name ${name}_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "Stitch: $port_buffers input ports buffered"

# sort the scan flops by clock domain
# Each flop is {name x y falling}.
set domain_flops(core) {}
set domain_flops(ring) {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master findMTerm SI] eq "NULL"} {
    if {[$inst findITerm CLK] ne "NULL" && ![regexp {^ICG} [$master getName]] && ![$master isBlock]} {
      lappend unscanned "$name ([$master getName])"
    }
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port inverted
  set falling [expr {[regexp {^SDFL} [$master getName]] != $inverted}]
  lassign [$inst getLocation] x y
  if {$port eq $scan_core_clock} {
    lappend domain_flops(core) [list $name $x $y $falling]
  } elseif {$port eq $scan_ring_clock} {
    lappend domain_flops(ring) [list $name $x $y $falling]
  } else {
    error "scan flop $name is clocked from port $port"
  }
}
foreach name $unscanned {
  puts "Stitch: unscanned $name"
  if {![regexp {\(DFFASRHQN} $name]} {
    error "flop $name has no scan input"
  }
}
set core_count [llength $domain_flops(core)]
set ring_count [llength $domain_flops(ring)]
set flop_count [expr {$core_count + $ring_count}]
set falling_count [llength [lsearch -all -index 3 [concat $domain_flops(core) $domain_flops(ring)] 1]]
puts "Stitch: $core_count core flops, $ring_count ring flops, $falling_count on falling edges,\
  [llength $unscanned] unscanned"

# hold back each second synchronizer stage, to follow its first stage
set second_stage [dict create]
set second_flops [dict create]
foreach domain {core ring} {
  set names [lmap flop $domain_flops($domain) {lindex $flop 0}]
  set kept {}
  foreach flop $domain_flops($domain) {
    set name [lindex $flop 0]
    set first [string map {sync_stage2_q sync_stage1_q} $name]
    if {$first ne $name && $first in $names} {
      dict set second_stage $first $name
      dict set second_flops $name $flop
    } else {
      lappend kept $flop
    }
  }
  set domain_flops($domain) $kept
}
puts "Stitch: [dict size $second_stage] synchronizer first stages, each followed by its second"

# size the chains
# The ring flops fill the tails of the last chains, each behind a lockup
# latch. Every chain keeps at least one core flop ahead of them, because a
# scan input straight into the ring domain would be a path from a port timed
# on clk into a ring_clk flop.
set core_sizes {}
set ring_sizes {}
set left $ring_count
foreach size [lreverse [even_sizes $flop_count $scan_chains]] {
  set ring [expr {min($size - 1, $left)}]
  set left [expr {$left - $ring}]
  set core_sizes [linsert $core_sizes 0 [expr {$size - $ring}]]
  set ring_sizes [linsert $ring_sizes 0 $ring]
}
if {$left > 0} {
  error "$left ring flops find no chain"
}
puts "Stitch: ring flops in chains [lsearch -all -not $ring_sizes 0]"

# cut each domain into chains by x, then order each chain by place
foreach domain {core ring} sizes [list $core_sizes $ring_sizes] {
  # A synchronizer's first stage weighs two, because its second stage is put
  # back behind it later.
  set units {}
  foreach flop [lsort -integer -index 1 $domain_flops($domain)] {
    lappend units [linsert $flop end [expr {[dict exists $second_stage [lindex $flop 0]] ? 2 : 1}]]
  }
  set part_index 0
  foreach part [split_units $units $sizes] {
    set ordered {}
    foreach edge {1 0} {
      set edge_flops [lsearch -all -inline -index 3 $part $edge]
      foreach flop [order_by_place $edge_flops] {
        set name [lindex $flop 0]
        lappend ordered $flop
        if {[dict exists $second_stage $name]} {
          lappend ordered [dict get $second_flops [dict get $second_stage $name]]
        }
      }
    }
    set chain_part($domain,$part_index) $ordered
    incr part_index
  }
}

# stitch each chain from its scan_in to its scan_out
# Every scan flop has only QN, so each stage inverts the shifted data.
set core_root [[$block findBTerm $scan_core_clock] getNet]
set tie_nets {}
set chain_rows {}
set lengths {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  set core_part $chain_part(core,$chain)
  set ring_part $chain_part(ring,$chain)
  set members [concat $core_part $ring_part]
  if {[llength $members] == 0} {
    error "chain $chain is empty"
  }
  lappend lengths [llength $members]

  # buffer the scan input at its pin
  set pin_box [$in_bterm getBBox]
  set buffer [add_cell $port_buffer_master scan_in_buffer_$chain [$pin_box xMin] [$pin_box yMin]]
  [$buffer findITerm A] connect [$in_bterm getNet]
  set previous [output_net $buffer Y]
  $buffer setDoNotTouch 1

  set order 0
  foreach flop $members {
    set name [lindex $flop 0]
    set inst [$block findInst $name]

    # enter the ring domain through a lockup latch on the core clock
    if {$flop eq [lindex $ring_part 0] && [llength $core_part] > 0} {
      if {[lindex $flop 3]} {
        error "chain $chain would enter the ring domain at falling-edge flop $name"
      }
      lassign [$inst getLocation] x y
      set latch [add_cell $scan_lockup_master scan_lockup_$chain $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $core_root
      set previous [output_net $latch Q]
      incr lockups
    }

    # hang the flop on the chain
    set scan_input [$inst findITerm SI]
    set tie_net [$scan_input getNet]
    if {$tie_net ne "NULL"} {
      if {[lsearch -exact $tie_nets $tie_net] < 0} {
        lappend tie_nets $tie_net
        $tie_net setDoNotTouch 0
      }
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst QN]
    set clock [expr {$flop in $ring_part ? $scan_ring_clock : $scan_core_clock}]
    lappend chain_rows [list $chain $order $name $clock]
    incr order
  }
  set last [lindex $members end 0]
  if {[string match *sync_stage1_q* $last]} {
    error "chain $chain ends on synchronizer stage $last"
  }

  # drive the scan output from the chain's end through its port buffer
  set out_net [$out_bterm getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set old_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set old_net $out_net
    set pin_box [$out_bterm getBBox]
    set buffer [add_cell $port_buffer_master scan_out_buffer_$chain [$pin_box xMin] [$pin_box yMin]]
    set new_net [odb::dbNet_create $block scan_out_net_$chain]
    $out_bterm disconnect
    $out_bterm connect $new_net
    [$buffer findITerm Y] connect $new_net
    if {$driver ne "NULL"} {
      $driver connect $old_net
    }
  }
  [$buffer findITerm A] connect $previous
  $buffer setDoNotTouch 1
  if {$old_net ne "NULL" && [lsearch -exact $tie_nets $old_net] < 0} {
    lappend tie_nets $old_net
  }
}

# remove the tie cells that no longer drive anything
set removed 0
foreach net $tie_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach tie $ties {
    if {![regexp {^TIE} [[$tie getMaster] getName]]} {
      error "net [$net getName] left without loads is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
    incr removed
  }
  odb::dbNet_destroy $net
}
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    error "tie cell [$inst getName] still drives scan inputs"
  }
}
puts "Stitch: $removed tie cells removed, $lockups lockup latches"

# check the lengths
puts "Stitch: chain lengths $lengths"
set spread [spread $lengths]
puts [format "Stitch: lengths within %.1f%% of each other" [expr {100 * $spread}]]
if {$spread > $scan_length_spread} {
  error "chain lengths spread over [expr {100 * $scan_length_spread}]%"
}

# write the chain description
set fh [open $report_dir/3_scan_chains.txt w]
puts $fh "# chain order instance clock"
puts $fh "# Order 0 is next to scan_in. Each flop shifts through its QN, so it inverts. Lockup latches"
puts $fh "# and buffers on the way are not listed."
foreach row $chain_rows {
  lassign $row chain order name clock
  puts $fh [format "%d %d %s %s" $chain $order [string map {\\ {}} $name] $clock]
}
close $fh
puts "Stitch: wrote $report_dir/3_scan_chains.txt"

# connect the new cells and legalize them
global_connect
detailed_placement
check_placement -verbose

# repair slew and capacitance on the scan nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# report area and timing at both corners
report_stage_area stitch
estimate_parasitics -placement
report_stage_timing stitch

write_db $build_dir/3_stitch.odb
write_def $build_dir/3_stitch.def
