# scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $tie_low_master]

# group the flops by clock net
# Flops that share a gated clock are placed together, so each group's
# scan inputs can share a tie cell until the chains are stitched. The tie
# nets are marked dont_touch, or repair would give every flop a tie cell of
# its own.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  if {[$db findMaster $twin] eq "NULL"} {
    error "scan twin $twin of [$inst getName] is not in the libraries"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops([$clock_net getName]) [list [$inst getName] $twin]
}

# swap each flop and tie its scan input low
foreach clock_name [lsort [array names flops]] {
  set members [lsort -index 0 $flops($clock_name)]
  for {set first 0} {$first < [llength $members]} {incr first $scan_tie_fanout} {
    set tie_name scan_tie_$swapped
    set tie_net [odb::dbNet_create $block $tie_name]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm $tie_low_port] connect $tie_net

    foreach member [lrange $members $first [expr {$first + $scan_tie_fanout - 1}]] {
      lassign $member name twin
      set inst [$block findInst $name]
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend nets [[$iterm getMTerm] getName] $net
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
      foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $tie_net
      incr swapped
    }
    $tie_net setDoNotTouch 1
  }
}

# report what stays without scan
puts "Scan swap: $swapped flops swapped in [array size flops] clock groups"
foreach name $kept {
  puts "Scan swap: kept $name"
}
foreach name $kept {
  if {![regexp {\(DFFASRHQN} $name]} {
    error "flop $name has no scan twin"
  }
}
