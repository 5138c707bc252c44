# Power ratios, layout steps

source flow/settings.tcl

set step $::env(POWER_STEP)
set out_dir $::env(POWER_OUT)
set def_file $::env(POWER_DEF)
set netlist_file [env_or POWER_NETLIST ""]
set spef_file [env_or POWER_SPEF ""]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# write the netlist for simulation
if {$step eq "netlist"} {
  if {$netlist_file ne ""} {
    read_verilog $netlist_file
    link_design $design
  } else {
    read_def $def_file
  }
  set block [ord::get_db_block]

  # Rename each net that shares its name with an instance, because the two-state simulator refuses such a
  # pair. Activity is annotated on instance pins, so net names do not matter to the power step.
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "power_ratios: $renamed nets renamed apart from instances of the same name"

  # leave out cells without signal pins
  set physical_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 && [$master getName] ni $physical_masters} {
      lappend physical_masters [$master getName]
    }
  }
  puts "power_ratios: left out of the simulation netlist: [join $physical_masters {, }]"
  write_verilog -remove_cells $physical_masters $out_dir/netlist/$design.v
  exit
}

# read the design at the typical corner
read_libraries TT
read_def $def_file
set ::clock_tree_built [expr {$::env(POWER_CLOCKS) eq "propagated"}]
read_constraints $sdc_func

# read or estimate the parasitics
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $rc_tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# corner and clocks, for the head of each report
set seq_lib [lsearch -inline -glob $libs(TT) *SEQ_RVT_TT*]
set handle [open $seq_lib r]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
    || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]} {
  error "$seq_lib gives no nominal voltage and temperature"
}
set report_head [list "Corner TT voltage $voltage V temperature $temperature C"]
foreach clock [all_clocks] {
  lappend report_head "Clock [get_name $clock] period [get_property $clock period] ps $::env(POWER_CLOCKS)"
}

# Group of an instance by its name, or "" for synthesized logic, which is sorted below.
proc name_group {name} {
  if {[regexp {^u_[A-Za-z0-9_]+} $name unit]} {
    return $unit
  }
  foreach {pattern group} {
    clkbuf* "clock tree" clkload* "clock tree" hold* "hold buffers"
    rebuffer* "repair buffers" load_slew* "repair buffers" split* "repair buffers" wire* "repair buffers"
    max_length* "repair buffers" *_buffer* "ports and scan" scan_lockup* "ports and scan"
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  if {[regexp {^(_\d+_|remap\d+)$} $name]} {
    return ""
  }
  return "other"
}

# Name of a layout instance as the timing graph gives it, without the escapes of the brackets.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Sort every instance into a group. Synthesized logic joins the unit of the nearest register or
# macro that it feeds, searching back from all units at once, through hold and repair buffers,
# which keep their own group. The macros of a unit form a group of their own.
set group_of [dict create]
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    dict set group_of [plain_name $inst] "fill and taps"
    continue
  }
  set group [name_group [plain_name $inst]]
  dict set group_of [plain_name $inst] $group
  if {[string match u_* $group]} {
    dict set unit_of [plain_name $inst] $group
    lappend queue $inst
    if {[$master getType] eq "BLOCK"} {
      dict set group_of [plain_name $inst] "$group SRAMs"
    }
  }
}
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set unit [dict get $unit_of [plain_name $inst]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set driver [driver_of $iterm]
    if {$driver eq "" || [dict exists $unit_of [plain_name $driver]]} {
      continue
    }
    set group [dict get $group_of [plain_name $driver]]
    if {$group eq ""} {
      dict set group_of [plain_name $driver] $unit
    } elseif {$group ni {"hold buffers" "repair buffers"}} {
      continue
    }
    dict set unit_of [plain_name $driver] $unit
    lappend queue $driver
  }
}
set unsorted 0
dict for {name group} $group_of {
  if {$group eq ""} {
    dict set group_of $name "unsorted logic"
    incr unsorted
  }
}
puts "power_ratios: [dict size $group_of] instances in groups, $unsorted of the synthesized cells feed no unit"

# Find the clock gate of each register, through the buffers and inverters of the tree.
set gate_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set clock_pin [$inst findITerm clk]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set clock_pin [$inst findITerm CLK]
  } else {
    continue
  }
  set gate "ungated"
  set tree {}
  while {$clock_pin ne "NULL" && [llength $tree] < 32} {
    set driver [driver_of $clock_pin]
    if {$driver eq ""} {
      break
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set gate [plain_name $driver]
      break
    }
    if {![regexp {^(BUF|INV|HB)} $driver_master]} {
      break
    }
    lappend tree [plain_name $driver]
    set clock_pin [$driver findITerm A]
  }
  dict set gate_of [plain_name $inst] $gate
  if {$gate ne "ungated"} {
    dict set gate_of $gate $gate
    foreach buffer $tree {
      dict set gate_of $buffer $gate
    }
  }
}

# match the timing graph's instances with the groups
set members {}
set missing 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![dict exists $group_of $name]} {
    incr missing
    continue
  }
  set keys [list group [dict get $group_of $name]]
  if {[dict exists $gate_of $name]} {
    lappend keys gate [dict get $gate_of $name]
  }
  lappend members $inst $keys
}
if {$missing > 0} {
  error "$missing instances of the timing graph are not found in the layout's groups"
}

# report the power of each run
foreach workload [split $::env(POWER_WORKLOADS) ,] {
  puts "power_ratios: power of $workload"
  set report $out_dir/reports/$workload.sta.rpt
  set handle [open $report w]
  puts $handle [join $report_head \n]
  close $handle
  tee -file $report -append [list read_saif -scope guimbard_drc_power/bench/dut $out_dir/activity/$workload.saif]
  tee -file $report -append {report_activity_annotation}
  tee -file $report -append {report_power -digits 4}

  # sum the instance power by group and by clock gate
  set sums [dict create]
  foreach {inst keys} $members {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    foreach {kind key} $keys {
      set values [expr {[dict exists $sums $kind $key] ? [dict get $sums $kind $key] : {0 0 0 0 0}}]
      lassign $values cells sum_internal sum_switching sum_leakage sum_total
      dict set sums $kind $key [list [incr cells] [expr {$sum_internal + $internal}] \
        [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
    }
  }
  set handle [open $out_dir/reports/$workload.groups.txt w]
  puts $handle "# kind name cells internal_W switching_W leakage_W total_W"
  dict for {kind entries} $sums {
    dict for {key values} $entries {
      puts $handle [join [concat [list $kind $key] $values] "\t"]
    }
  }
  close $handle
}
