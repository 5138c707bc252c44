# guimbard-drc layout ECO

source flow/settings.tcl

# ECO settings
set eco_start [env_or ECO_START ""]
set eco_patch [env_or ECO_PATCH ""]
set eco_report $report_dir/eco.rpt
# Fill is taken out beside each new cell over this many times its width, so
# that the placer finds room within a few sites of its target.
set eco_fill_share 1.5
set eco_vt_order {R L SL}
set eco_repair_rounds 6
# A hold buffer goes only on a register pin with this much setup slack to
# spare, in ps, because the buffer costs that much on its late paths at SS.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_setup_room 30
set eco_route_tries 3
# An old net that gains more ECO loads than this drives them through buffers,
# one for each group of this many loads, because the patch reuses nets such
# as the window's inside flags in every pixel's new logic.
set eco_fanout_limit 12
set eco_fanout_buffer BUFx4_ASAP7_75t_R

foreach {name file} [list ECO_START $eco_start ECO_PATCH $eco_patch] {
  if {$file eq "" || ![file isfile $file]} {
    error "$name names no file: '$file'"
  }
}
if {[file normalize $build_dir/6_final.odb] eq [file normalize $eco_start]} {
  error "BUILD_DIR $build_dir holds the start database, give the ECO a folder of its own"
}
set step_start [clock seconds]
set step_times {}

# Print a step's wall time and keep it for the report.
proc end_step {step} {
  set now [clock seconds]
  set seconds [expr {$now - $::step_start}]
  lappend ::step_times $step $seconds
  puts "ECO: $step took $seconds s"
  set ::step_start $now
}

# read the signed-off layout at both corners
read_db $eco_start
read_corner_libraries
read_modes $sdc_func
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
foreach master $fill_masters {
  set is_fill($master) 1
}

# Worst slack in ps of each check, overall or on the paths through or to the
# given pins, as a dict keyed by mode, check and corner.
proc slack_figures {{scope all} {through {}} {ends {}}} {
  set figures [dict create]
  foreach {mode scene_prefix} {func "" shift shift_} {
    foreach check {setup hold} delay {max min} {
      foreach corner $::timing_corners {
        set scene $scene_prefix$corner
        if {$scope eq "all"} {
          set slack [worst_slack -$delay -corner $scene]
        } else {
          set slack 1e30
          foreach {option pins} [list -through $through -to $ends] {
            if {$pins eq ""} {
              continue
            }
            foreach path_end [find_timing_paths -path_delay $delay -corner $scene $option $pins \
                                -group_path_count 1 -endpoint_path_count 1] {
              set slack [expr {min($slack, [$path_end slack] * 1e12)}]
            }
          }
        }
        dict set figures $mode $check $corner $slack
      }
    }
  }
  return $figures
}

proc print_figures {label figures} {
  dict for {mode checks} $figures {
    dict for {check corners} $checks {
      set line [format "ECO: %-10s %-5s %-5s" $label $mode $check]
      dict for {corner slack} $corners {
        append line [expr {$slack > 1e29 ? "  $corner none" : [format "  %s %.1f" $corner $slack]}]
      }
      puts "$line ps"
    }
  }
}

# read the patch
# Lines are split on blanks by hand, because the names hold brackets and
# backslashes that a Tcl list would take apart. An expect line ties a name
# of the start database to what the patch means by it:
#   expect net NET INST PIN         NET is on pin INST/PIN
#   expect cell INST MASTER         INST is a MASTER
#   expect link INST PIN INST2 PIN2 both pins are on one net
#   expect fanin NET PORT CELLS     input PORT reaches NET through at most
#                                   CELLS combinational cells
set arity {net 2 cell 3 disconnect 3 connect 4 remove 2}
set expect_arity {net 5 cell 4 link 6 fanin 5}
set operations {net {} cell {} disconnect {} connect {} remove {}}
set expectations {}
set fh [open $eco_patch]
set line_number 0
foreach line [split [read $fh] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  if {$kind eq "expect"} {
    set form [lindex $words 1]
    if {![dict exists $expect_arity $form] || [llength $words] != [dict get $expect_arity $form]} {
      error "patch line $line_number cannot be read: $line"
    }
    lappend expectations [list $line_number {*}[lrange $words 1 end]]
    continue
  }
  if {![dict exists $arity $kind] || [llength $words] != [dict get $arity $kind]} {
    error "patch line $line_number cannot be read: $line"
  }
  dict lappend operations $kind [list $line_number {*}[lrange $words 1 end]]
}
close $fh

# Input ports whose nets reach a net through at most a number of
# combinational cells, as a list of port and cell count.
proc fanin_ports {net limit} {
  set frontier [list $net]
  set seen [dict create]
  set found {}
  for {set depth 0} {$depth <= $limit && $frontier ne ""} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend found [list [$bterm getName] $depth]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Names on a pin's net, as INST/PIN, for the messages.
proc net_pins {net} {
  set names [lmap bterm [$net getBTerms] {string cat "port " [$bterm getName]}]
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [join [lrange $names 0 5] {, }][expr {[llength $names] > 6 ? ", ..." : ""}]
}

# Check every expect line on the start database, before any edit. The
# messages say what the name is instead.
proc expect_inst {line name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch line $line: expect: no instance $name in the start database"
  }
  return $inst
}
proc expect_net {line name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch line $line: expect: no net $name in the start database"
  }
  return $net
}
proc expect_pin_net {line inst_name pin_name} {
  set iterm [[expect_inst $line $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch line $line: expect: $inst_name has no pin $pin_name"
  }
  if {[$iterm getNet] eq "NULL"} {
    error "patch line $line: expect: $inst_name/$pin_name is not connected"
  }
  return [$iterm getNet]
}
set tied [dict create]
foreach expectation $expectations {
  set args [lassign $expectation line form]
  switch $form {
    net {
      lassign $args net_name inst_name pin_name
      set net [expect_net $line $net_name]
      set pin_net [expect_pin_net $line $inst_name $pin_name]
      if {$pin_net ne $net} {
        error "patch line $line: expect: net $net_name is not on $inst_name/$pin_name, which is on\
          [$pin_net getName]; $net_name connects [net_pins $net]"
      }
      dict set tied $net_name 1
      dict set tied $inst_name 1
    }
    cell {
      lassign $args inst_name master_name
      set master [[expect_inst $line $inst_name] getMaster]
      if {[$master getName] ne $master_name} {
        error "patch line $line: expect: $inst_name is a [$master getName], not a $master_name"
      }
      dict set tied $inst_name 1
    }
    link {
      lassign $args inst_name pin_name other_name other_pin
      set net [expect_pin_net $line $inst_name $pin_name]
      set other_net [expect_pin_net $line $other_name $other_pin]
      if {$net ne $other_net} {
        error "patch line $line: expect: $inst_name/$pin_name is on [$net getName] and\
          $other_name/$other_pin on [$other_net getName], not on one net"
      }
      dict set tied $inst_name 1
      dict set tied $other_name 1
    }
    fanin {
      lassign $args net_name port_name limit
      if {![string is integer -strict $limit] || $limit < 0} {
        error "patch line $line: expect: $limit is no cell count"
      }
      set net [expect_net $line $net_name]
      set reached [fanin_ports $net $limit]
      if {[lsearch -exact -index 0 $reached $port_name] < 0} {
        set found [lmap entry $reached {format "%s (%d cells)" {*}$entry}]
        error "patch line $line: expect: input $port_name does not reach net $net_name through $limit\
          cells or fewer; [expr {$found eq "" ? "no input does" : "it is reached from [join $found {, }]"}]"
      }
      dict set tied $net_name 1
    }
  }
}

# Stop on a name of the start database that the flow generated, a letter
# prefix and a number, which no expect line ties. Such a name means the
# intended object only on the database that the patch was written for.
set patch_names [dict create]
foreach kind {net cell} {
  foreach op [dict get $operations $kind] {
    dict set patch_names [lindex $op 1] 1
  }
}
foreach op [concat [dict get $operations disconnect] [dict get $operations connect] [dict get $operations remove]] {
  set words [lassign $op line]
  set names [list [lindex $words 0]]
  if {[llength $words] == 3} {
    lappend names [lindex $words 2]
  }
  foreach name $names {
    if {[regexp {^[A-Za-z]*_?[0-9]+_?$} $name] && ![dict exists $patch_names $name] &&
        ![dict exists $tied $name]} {
      error "patch line $line: $name is a name that the flow generated, and no expect line ties it"
    }
  }
}
puts "ECO: [llength $expectations] expect lines hold on the start database, [dict size $tied] names tied"

# time the start layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing eco_start
set start_figures [slack_figures]
end_step "read and time"

# record where every instance stands, and the nets without wires
set start_unwired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
    dict set start_unwired [$net getName] 1
  }
}
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# open an incremental global route around the edits
global_route -start_incremental

proc patch_inst {line name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch line $line: no instance $name"
  }
  return $inst
}

proc patch_net {line name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch line $line: no net $name"
  }
  return $net
}

proc patch_pin {line inst_name pin_name} {
  set iterm [[patch_inst $line $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch line $line: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# apply the patch in the order net, cell, disconnect, connect, remove
set new_cells {}
set new_names [dict create]
set touched_nets [dict create]
set changed_pins {}
set removed_cells [dict create]
foreach op [dict get $operations net] {
  lassign $op line name
  if {[$block findNet $name] ne "NULL"} {
    error "patch line $line: net $name exists already"
  }
  odb::dbNet_create $block $name
  dict set touched_nets $name new
}
foreach op [dict get $operations cell] {
  lassign $op line name master_name
  if {[$block findInst $name] ne "NULL"} {
    error "patch line $line: instance $name exists already"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch line $line: no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
  dict set new_names $name 1
}
foreach op [dict get $operations disconnect] {
  lassign $op line inst_name pin_name
  set iterm [patch_pin $line $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "patch line $line: $inst_name/$pin_name is not connected"
  }
  dict set touched_nets [$net getName] changed
  $iterm disconnect
}
foreach op [dict get $operations connect] {
  lassign $op line inst_name pin_name net_name
  set iterm [patch_pin $line $inst_name $pin_name]
  set net [patch_net $line $net_name]
  if {[$iterm getNet] ne "NULL"} {
    error "patch line $line: $inst_name/$pin_name is on net [[$iterm getNet] getName] already"
  }
  $iterm connect $net
  if {![dict exists $touched_nets $net_name]} {
    dict set touched_nets $net_name changed
  }
  if {![dict exists $new_names [[$iterm getInst] getName]]} {
    lappend changed_pins $iterm
  }
}
foreach op [dict get $operations remove] {
  lassign $op line name
  set inst [patch_inst $line $name]
  set master [$inst getMaster]
  if {[$master isBlock] || [info exists is_fill([$master getName])] || [$master getName] eq $tap_master} {
    error "patch line $line: $name is a macro, tap or fill cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "patch line $line: $name still drives net [$net getName]"
    }
    dict set touched_nets [$net getName] changed
  }
  dict incr removed_cells [$master getName]
  set removed_names([$inst getName]) 1
  odb::dbInst_destroy $inst
}

# drop the nets that the patch left without pins
set dropped_nets {}
dict for {name state} $touched_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend dropped_nets $name
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}

# stop on new cells with an open input
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "new cell [$inst getName] has no net on input [[$iterm getMTerm] getName]"
    }
  }
}
puts "ECO: [llength $new_cells] cells added, [tcl::mathop::+ 0 {*}[dict values $removed_cells]] removed,\
  [llength $changed_pins] old pins connected, [dict size $touched_nets] nets touched, [llength $dropped_nets] dropped"
end_step "apply the patch"

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each new cell aims at the mean of the centres of its nets, each net's
# centre being the mean of its other pins. Cells that only meet other new
# cells follow them over a few sweeps.
proc place_targets {cells} {
  set is_new [dict create]
  foreach inst $cells {
    dict set is_new $inst 1
  }
  set links [dict create]
  foreach inst $cells {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      set partners {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        } elseif {[dict exists $is_new $other_inst]} {
          lappend partners $other_inst
        } else {
          lassign [inst_center $other_inst] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
      lappend nets [list $sum_x $sum_y $count $partners]
    }
    dict set links $inst $nets
  }
  set targets [dict create]
  for {set sweep 0} {$sweep < 60} {incr sweep} {
    foreach inst $cells {
      set total_x 0.0
      set total_y 0.0
      set weight 0
      foreach net [dict get $links $inst] {
        lassign $net sum_x sum_y count partners
        foreach partner $partners {
          if {[dict exists $targets $partner]} {
            lassign [dict get $targets $partner] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
        if {$count > 0} {
          set total_x [expr {$total_x + $sum_x / $count}]
          set total_y [expr {$total_y + $sum_y / $count}]
          incr weight
        }
      }
      if {$weight > 0} {
        dict set targets $inst [list [expr {$total_x / $weight}] [expr {$total_y / $weight}]]
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $targets $inst]} {
      error "new cell [$inst getName] connects to nothing placed"
    }
  }
  return $targets
}

# Sort the fill by row, anew after each round of fill, because the handles
# of destroyed cells are given to new ones.
proc sort_fill {} {
  set ::fill_rows [dict create]
  set ::fill_taken [dict create]
  foreach inst [$::block getInsts] {
    if {[info exists ::is_fill([[$inst getMaster] getName])]} {
      lassign [$inst getLocation] x y
      dict lappend ::fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
}

# Take out a run of abutting fill cells at least the share of a width long,
# the run nearest a point, searched in a window that grows from 2 um. A run
# and not single cells, because the fill between the logic is mostly one or
# two sites wide, and scattered gaps would send the placer far off.
proc take_fill {x y width} {
  set need [expr {$::eco_fill_share * $width}]
  set row_y [expr {[$::core yMin] + round(($y - $::row_height / 2.0 - [$::core yMin]) / $::row_height) * $::row_height}]
  foreach reach {2 4 8 16 32 64} {
    set radius [expr {$reach * $::dbu}]
    set rows [expr {max(1, $reach / 2)}]
    set best {}
    set best_distance 1e30
    for {set row -$rows} {$row <= $rows} {incr row} {
      set key [expr {$row_y + $row * $::row_height}]
      if {![dict exists $::fill_rows $key]} {
        continue
      }
      set row_distance [expr {abs($key + $::row_height / 2.0 - $y)}]
      set entries {}
      foreach entry [dict get $::fill_rows $key] {
        lassign $entry fill_x fill_width inst
        if {abs($fill_x - $x) <= $radius + $need && ![dict exists $::fill_taken $inst]} {
          lappend entries $entry
        }
      }
      set entries [lsort -integer -index 0 $entries]
      set count [llength $entries]
      # slide a window of abutting cells along the row
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $entries $first] start_x
        set end_x $start_x
        set chosen {}
        for {set last $first} {$last < $count} {incr last} {
          lassign [lindex $entries $last] fill_x fill_width inst
          if {$fill_x != $end_x} {
            break
          }
          lappend chosen $inst
          set end_x [expr {$fill_x + $fill_width}]
          if {$end_x - $start_x >= $need} {
            set distance [expr {abs(($start_x + $end_x) / 2.0 - $x) + $row_distance}]
            if {$distance < $best_distance} {
              set best $chosen
              set best_distance $distance
            }
            break
          }
        }
      }
    }
    if {$best ne "" && $best_distance <= $radius} {
      foreach inst $best {
        dict set ::fill_taken $inst 1
        dict incr ::fill_removed [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
      }
      return
    }
  }
  error "no run of fill near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um holds [expr {$need / $::dbu}] um"
}

# Legalize only the given cells. Every other placed instance is locked
# around the placer and set back to PLACED after it.
proc legalize_cells {cells} {
  set movers [dict create]
  foreach inst $cells {
    dict set movers $inst 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "legalizing the ECO cells failed: $message"
  }
}

# Move cells to their targets, take fill out around them, legalize them and
# fill the gaps left over. Returns the largest move from a target in um.
proc place_cells {cells targets prefix} {
  foreach inst $cells {
    lassign [dict get $targets $inst] x y
    set master [$inst getMaster]
    take_fill $x $y [$master getWidth]
    set left [expr {min(max(round($x - [$master getWidth] / 2.0), [$::core xMin]), [$::core xMax] - [$master getWidth])}]
    set bottom [expr {min(max(round($y - [$master getHeight] / 2.0), [$::core yMin]), [$::core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
  }
  legalize_cells $cells
  set worst 0.0
  foreach inst $cells {
    lassign [dict get $targets $inst] x y
    lassign [inst_center $inst] placed_x placed_y
    set worst [expr {max($worst, (abs($placed_x - $x) + abs($placed_y - $y)) / $::dbu)}]
  }
  set before [llength [$::block getInsts]]
  filler_placement -prefix $prefix $::fill_masters
  incr ::fill_added [expr {[llength [$::block getInsts]] - $before}]
  sort_fill
  return $worst
}

# place the new cells beside their pins
set fill_removed [dict create]
set fill_added 0
sort_fill
set targets [place_targets $new_cells]
set worst_move [place_cells $new_cells $targets FILLER_ECO_0_]
puts [format "ECO: %d cells placed, at most %.2f um from their targets, %d fill cells taken out, %d put back" \
  [llength $new_cells] $worst_move [tcl::mathop::+ 0 {*}[dict values $fill_removed]] $fill_added]

# Put a buffer in front of the given loads at their centre, and return it.
proc buffer_loads {loads prefix} {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load x y iterm
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  insert_buffer -buffer_cell $::eco_fanout_buffer -load_pins $pins -buffer_name ${prefix}_${::fanout_count}_ \
    -net_name ${prefix}_net_${::fanout_count}_ -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
  incr ::fanout_count
  set net [[lindex $loads 0 2] getNet]
  set buffer [[$net getFirstOutput] getInst]
  dict set ::touched_nets [$net getName] new
  dict set ::fanout_targets $buffer [list $x $y]
  lappend ::fanout_buffers $buffer
  return $buffer
}

# buffer the new loads of old nets
# The old net gains one load, a buffer that drives groups of new loads
# through buffers of their own, so that the old paths keep their timing.
set fanout_count 0
set fanout_buffers {}
set fanout_targets [dict create]
set is_new_cell [dict create]
foreach inst $new_cells {
  dict set is_new_cell $inst 1
}
foreach net_name [lsort [dict keys $touched_nets]] {
  if {[dict get $touched_nets $net_name] eq "new"} {
    continue
  }
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $is_new_cell [$iterm getInst]]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $eco_fanout_limit} {
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set root [buffer_loads $loads eco_fanout_root]
  for {set first 0} {$first < [llength $loads]} {incr first $eco_fanout_limit} {
    buffer_loads [lrange $loads $first [expr {$first + $eco_fanout_limit - 1}]] eco_fanout
  }
}
if {$fanout_count > 0} {
  set worst_move [expr {max($worst_move, [place_cells $fanout_buffers $fanout_targets FILLER_ECO_1_])}]
  lappend new_cells {*}$fanout_buffers
}
puts "ECO: $fanout_count buffers in front of the new loads of old nets with more than $eco_fanout_limit of them"

# Compare every start instance with its record, and stop on any cell other
# than fill that moved, changed master or went missing unasked.
proc check_moves {} {
  set moved_fill 0
  set removed 0
  set removed_fill 0
  set faults {}
  dict for {name record} $::start_place {
    lassign $record x y orient master
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
      if {[info exists ::is_fill($master)]} {
        incr removed_fill
      } elseif {![info exists ::removed_names($name)]} {
        lappend faults "$name is gone"
      }
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      if {[info exists ::is_fill($master)]} {
        incr moved_fill
      } else {
        lappend faults "$name moved"
      }
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name changed to [[$inst getMaster] getName]"
    }
  }
  set added 0
  set added_fill 0
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_place [$inst getName]]} {
      incr added
      if {[info exists ::is_fill([[$inst getMaster] getName])]} {
        incr added_fill
      }
    }
  }
  set ::moved_cells [llength $faults]
  set ::moved_fill $moved_fill
  puts "ECO: $::moved_cells cells and $moved_fill fill cells moved, $added instances added ($added_fill fill),\
    $removed removed ($removed_fill fill)"
  if {$::moved_cells > 0} {
    error "start cells moved: [join [lrange $faults 0 9] {, }]"
  }
}
check_moves
end_step "place"

# Net names that a router message points at, by net or by instance and pin.
proc nets_named_in {text} {
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {DRT-1231|ERROR DRT-} $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
      set net [$::block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$::block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if {$net ne "" && $net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Signal nets with two pins or more and no wire, apart from those of the
# start layout.
proc unwired_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        ![dict exists $::start_unwired [$net getName]]} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Destroy the wires of the given nets, close the incremental global route and
# route in detail. Where the router stops on a pin without access on nets
# that the patch did not touch (DRT-1231), those nets lose their wires too
# and the route is repeated. Returns the nets rerouted.
proc route_nets {names} {
  set rerouted [lsort -unique $names]
  destroy_wires $rerouted
  global_route -end_incremental
  set rerouted [lsort -unique [concat $rerouted [unwired_nets]]]
  set_thread_count $::route_threads
  for {set try 1} {1} {incr try} {
    file delete $::report_dir/eco_route_drc.rpt
    set ::route_log ""
    set failed [catch {tee -variable ::route_log [list detailed_route -output_drc $::report_dir/eco_route_drc.rpt \
      -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
      -verbose 1]} message]
    if {!$failed} {
      break
    }
    set stuck [nets_named_in "$::route_log\n$message"]
    puts "ECO: detailed route try $try stopped: $message"
    if {$try >= $::eco_route_tries || $stuck eq ""} {
      error "detailed route failed: $message"
    }
    puts "ECO: routing [llength $stuck] more nets again: [join [lrange $stuck 0 9] { }]"
    destroy_wires $stuck
    set rerouted [lsort -unique [concat $rerouted $stuck]]
  }
  set_thread_count $::threads
  return $rerouted
}

# Count the router's markers, antenna violations and wiring faults.
proc route_faults {} {
  set markers 0
  if {[file exists $::report_dir/eco_route_drc.rpt]} {
    set fh [open $::report_dir/eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $fh]]
    close $fh
  }
  set antennas [check_antennas -report_file $::report_dir/eco_antenna.rpt]
  set wiring [check_wiring]
  puts "ECO: $markers rule markers, $antennas antenna violations, $wiring wiring faults"
  return [list $markers $antennas $wiring]
}

# Route the touched nets, and route the nets with antenna violations once
# more, which lets the router bridge them.
proc route_changes {names} {
  set rerouted [route_nets $names]
  lassign [route_faults] markers antennas wiring
  if {$antennas > 0} {
    set failing {}
    foreach name $rerouted {
      if {[$::block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
        lappend failing $name
      }
    }
    if {$failing eq ""} {
      error "$antennas antenna violations on nets that the ECO did not route"
    }
    global_route -start_incremental
    set rerouted [lsort -unique [concat $rerouted [route_nets $failing]]]
    lassign [route_faults] markers antennas wiring
  }
  lappend ::rerouted_nets {*}$rerouted
  set ::rerouted_nets [lsort -unique $::rerouted_nets]
  set ::route_counts [list $markers $antennas $wiring]
  if {$markers > 0 || $antennas > 0 || $wiring > 0} {
    error "ECO route left $markers rule markers, $antennas antenna violations and $wiring wiring faults"
  }
}

# Connect the supplies, check the rows and write the database, DEF and
# netlist. This comes ahead of extraction, as in the route stage.
proc write_layout {} {
  global_connect
  check_placement -verbose
  set faults [check_wiring]
  if {$faults > 0} {
    error "$faults wiring faults before writing the layout"
  }
  write_db $::build_dir/6_final.odb
  write_def $::build_dir/6_final.def
  write_verilog $::build_dir/6_final.v
}

# route the changed nets
set rerouted_nets {}
route_changes [dict keys $touched_nets]
puts "ECO: [llength $rerouted_nets] nets rerouted"
end_step "route"

write_layout
end_step "write"

# Pins of the ECO paths, which are the outputs of the new cells and the
# register pins that the patch connected.
proc eco_pins {} {
  set outputs {}
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set ends {}
  foreach iterm $::changed_pins {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend ends [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [list $outputs $ends]
}

# Extract the routed wires and time them overall and on the ECO paths.
proc time_layout {stage} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  report_stage_timing $stage
  lassign [eco_pins] outputs ends
  set ::figures($stage) [slack_figures]
  set ::eco_figures($stage) [slack_figures eco $outputs $ends]
  print_figures $stage $::figures($stage)
  print_figures "$stage ECO" $::eco_figures($stage)
}

# time the ECO
time_layout eco
end_step "extract and time"

# Next threshold flavour of a master, or "" for the fastest.
proc faster_master {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
    return ""
  }
  set next [lindex $::eco_vt_order [expr {[lsearch -exact $::eco_vt_order $vt] + 1}]]
  if {$next eq ""} {
    return ""
  }
  set faster [$::db findMaster ${base}_ASAP7_75t_$next]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}

proc drive_strength {drive} {
  set value [string map {p .} [string trimright $drive f]]
  return [expr {[string index $value 0] eq "." ? "0$value" : $value}]
}

# Next larger drive of a master in its own flavour that the repairs may use,
# or "" for the largest.
proc larger_master {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive vt]} {
    return ""
  }
  set best ""
  set best_strength 1e9
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^[string map {. \\.} $base]x(p?\[0-9\]+(?:p\[0-9\]+)?f?)_ASAP7_75t_${vt}\$" $name -> other_drive]} {
        continue
      }
      set barred 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      set strength [drive_strength $other_drive]
      if {!$barred && $strength > [drive_strength $drive] && $strength < $best_strength} {
        set best $other
        set best_strength $strength
      }
    }
  }
  return $best
}

# New cells on a timing path, each once.
proc eco_cells_on {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set inst [$iterm getInst]
      if {[lsearch -exact $::new_cells $inst] >= 0 && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Worst setup slack at a path end at the slow corner, in ps.
proc end_slack {pin} {
  set slack 1e30
  foreach path_end [find_timing_paths -path_delay max -corner $::setup_corner -to $pin -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
  }
  return $slack
}

# repair the ECO paths
set hold_count 0
set vt_swaps 0
set drive_swaps 0
set repair_round 0
set hold_left [dict create]
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  lassign [eco_pins] outputs ends

  # find the ECO paths that miss setup at the slow corner
  set late {}
  foreach scene [expr {$outputs eq "" ? {} : [list $setup_corner shift_$setup_corner]}] {
    foreach path_end [find_timing_paths -path_delay max -corner $scene -through $outputs \
                        -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
      lappend late $path_end
    }
  }

  # find the changed register pins that miss hold
  set early [dict create]
  if {$ends ne ""} {
    foreach corner $hold_corners {
      foreach scene [list $corner shift_$corner] {
        foreach path_end [find_timing_paths -path_delay min -corner $scene -to $ends \
                            -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
          set end_pin [[$path_end vertex] pin]
          if {[end_slack $end_pin] < $setup_margin + $eco_hold_setup_room} {
            dict set hold_left [get_full_name $end_pin] 1
          } else {
            dict set early [sta::sta_to_db_pin $end_pin] 1
          }
        }
      }
    }
  }
  if {$late eq "" && [dict size $early] == 0} {
    break
  }
  puts "ECO: repair round $round, [llength $late] late paths, [dict size $early] early register pins"

  # swap the new cells on late paths to a faster flavour
  # This stays outside an incremental global route, because closing one after
  # a swap takes the detailed wires off every net of the swapped cell.
  set swapped [dict create]
  foreach path_end $late {
    foreach inst [eco_cells_on $path_end] {
      set faster [faster_master [$inst getMaster]]
      if {$faster ne "" && ![dict exists $swapped $inst]} {
        $inst swapMaster $faster
        dict set swapped $inst 1
        incr vt_swaps
      }
    }
  }
  set grown {}
  set buffers {}
  if {($late ne "" && [dict size $swapped] == 0) || [dict size $early] > 0} {
    global_route -start_incremental

    # size up the new cells on late paths that are all at the fastest flavour
    # A larger drive loads the stage before it, so each one is kept only
    # where the path's end gains.
    if {[dict size $swapped] == 0} {
      foreach path_end $late {
        set end_pin [[$path_end vertex] pin]
        foreach inst [eco_cells_on $path_end] {
          set larger [larger_master [$inst getMaster]]
          if {$larger eq "" || [dict exists $swapped $inst]} {
            continue
          }
          set before [end_slack $end_pin]
          set master [$inst getMaster]
          $inst swapMaster $larger
          if {[end_slack $end_pin] > $before + 0.5} {
            dict set swapped $inst 1
            lappend grown $inst
            incr drive_swaps
          } else {
            $inst swapMaster $master
          }
        }
      }
    }

    # put a delay buffer in front of each early register pin
    dict for {iterm flag} $early {
      set net [$iterm getNet]
      lassign [inst_center [$iterm getInst]] x y
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] \
        -buffer_name eco_hold_${hold_count}_ -net_name eco_hold_net_${hold_count}_ -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr hold_count
      lappend buffers [[[$iterm getNet] getFirstOutput] getInst]
      dict set touched_nets [$net getName] changed
      dict set touched_nets [[$iterm getNet] getName] new
    }
    lappend new_cells {*}$buffers

    # place the grown cells and buffers, and route their nets
    set movers [concat $grown $buffers]
    set nets {}
    if {$movers ne ""} {
      set targets [dict create]
      foreach inst $movers {
        dict set targets $inst [inst_center $inst]
      }
      place_cells $movers $targets FILLER_ECO_${round}_
      check_moves
      foreach inst $movers {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [[$iterm getNet] getName]
          }
        }
      }
    }
    route_changes $nets
  }
  if {[dict size $swapped] == 0 && $buffers eq ""} {
    break
  }
  set repair_round $round
  puts "ECO: round $round swapped [dict size $swapped] cells ([llength $grown] to a larger drive), added [llength $buffers] hold buffers"
  write_layout
  time_layout eco_repair_$round
}
end_step "repair"

# report the ECO
set last_stage [expr {$repair_round > 0 ? "eco_repair_$repair_round" : "eco"}]
set fh [open $report_dir/eco_nets.txt w]
puts $fh [join $rerouted_nets \n]
close $fh
set added [dict create]
foreach inst $new_cells {
  dict incr added [[$inst getMaster] getName]
}
set fh [open $eco_report w]
puts $fh "guimbard-drc layout ECO"
puts $fh ""
puts $fh "Start    $eco_start"
puts $fh "Patch    $eco_patch"
puts $fh [format "Period   %.0f ps" [get_property [get_clocks $scan_core_clock] period]]
puts $fh ""
puts $fh "Cells added [llength $new_cells], of which [expr {[llength $new_cells] - $hold_count}] from the patch and $hold_count hold buffers"
dict for {master count} [lsort -stride 2 $added] {
  puts $fh [format "  %-28s %5d" $master $count]
}
puts $fh "Cells removed [tcl::mathop::+ 0 {*}[dict values $removed_cells]]"
dict for {master count} $removed_cells {
  puts $fh [format "  %-28s %5d" $master $count]
}
puts $fh "Cells moved $moved_cells (fill moved $moved_fill)"
puts $fh "Nets dropped [llength $dropped_nets]"
puts $fh "Fill taken out [tcl::mathop::+ 0 {*}[dict values $fill_removed]], put back $fill_added"
dict for {master count} [lsort -stride 2 $fill_removed] {
  puts $fh [format "  %-28s %5d taken out" $master $count]
}
puts $fh "Threshold swaps $vt_swaps, drive swaps $drive_swaps, repair rounds $repair_round"
puts $fh "Hold left at [dict size $hold_left] register pins, which lack the setup slack for a buffer"
foreach name [dict keys $hold_left] {
  puts $fh "  $name"
}
puts $fh ""
lassign $route_counts markers antennas wiring
puts $fh "Nets rerouted [llength $rerouted_nets] (listed in eco_nets.txt)"
puts $fh "Router rule markers $markers, antenna violations $antennas, wiring faults $wiring"
puts $fh ""
puts $fh "Worst slack, ps"
puts $fh [format "  %-8s %-6s %-6s %10s %10s %10s %10s" mode check corner start eco final "ECO paths"]
foreach mode {func shift} {
  foreach check {setup hold} {
    foreach corner $timing_corners {
      set row {}
      foreach column [list $start_figures $figures(eco) $figures($last_stage) $eco_figures($last_stage)] {
        set slack [dict get $column $mode $check $corner]
        lappend row [expr {$slack > 1e29 ? "none" : [format %.1f $slack]}]
      }
      puts $fh [format "  %-8s %-6s %-6s %10s %10s %10s %10s" $mode $check $corner {*}$row]
    }
  }
}
puts $fh ""
puts $fh "Run time, s"
foreach {step seconds} $step_times {
  puts $fh [format "  %-20s %6d" $step $seconds]
}
close $fh
puts "ECO: wrote $eco_report"

# stop on ECO paths that still miss
dict for {mode checks} $eco_figures($last_stage) {
  dict for {check corners} $checks {
    dict for {corner slack} $corners {
      if {$slack < 0} {
        error "ECO paths miss $check in $mode at $corner by [format %.1f [expr {-$slack}]] ps"
      }
    }
  }
}
