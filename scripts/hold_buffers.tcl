# Hold buffers and clock arrival, layout steps

source flow/settings.tcl

set corner $::env(HOLD_BUFFERS_CORNER)
set rows_file $::env(HOLD_BUFFERS_ROWS)

# read the layout at one corner with its parasitics
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_libraries $corner
read_def $::env(HOLD_BUFFERS_DEF)
set ::clock_tree_built 1
read_constraints $sdc_func
read_spef $::env(HOLD_BUFFERS_SPEF)

set block [ord::get_db_block]
set rows [open $rows_file w]

# setup slack of each bank clock gate's enable, with the derates of the
# constraints
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    error "the clock of [$inst getName] comes from no clock gate"
  }
  set enable [get_pins [[$driver getInst] getName]/ENA]
  tee -quiet -variable text [list report_checks -path_delay max -to $enable -format end -digits 3]
  if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no setup check at [get_full_name $enable]"
  }
  puts $rows [join [list GATE [get_full_name $enable] $slack] \t]
}

# Drop the derates, so that each clock pin has one nominal arrival.
unset_timing_derate

# mark the registers
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Kind of an instance: sram, register, buffer (buffers and inverters) or logic.
set master_kinds [dict create]
proc instance_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[dict exists $::registers [$inst getName]]} {
    return register
  }
  set name [$master getName]
  if {![dict exists $::master_kinds $name]} {
    set kind logic
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      set kind buffer
    }
    dict set ::master_kinds $name $kind
  }
  return [dict get $::master_kinds $name]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return $iterm
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# End pins below a net, through buffers and inverters, as kind and pin name pairs.
proc chain_ends {net} {
  set ends {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [regsub {\[\d+\]$} [$bterm getName] ""]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [instance_kind $inst]
      if {$kind eq "buffer"} {
        set output [signal_pin $inst output]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      lappend ends [list $kind [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]]
    }
  }
  return $ends
}

# Start above a net, through buffers and inverters, as its kind and a name: the
# port's name for a port, the kind for anything else.
proc chain_start {net} {
  set seen [dict create]
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [regsub {\[\d+\]$} [$bterm getName] ""]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return {open open}
    }
    set inst [$driver getInst]
    set kind [instance_kind $inst]
    if {$kind ne "buffer"} {
      return [list $kind $kind]
    }
    set input [signal_pin $inst input]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return {open open}
    }
    set net [$input getNet]
  }
  return {open open}
}

# Class of a chain from its start kind and end kinds, or "" when logic hides it.
proc chain_class {start_kind end_kinds} {
  if {"sram" in $end_kinds} {
    return sram_input
  }
  if {$start_kind eq "port" || "port" in $end_kinds} {
    return port
  }
  if {"logic" in $end_kinds || [llength $end_kinds] == 0} {
    return ""
  }
  if {$start_kind eq "sram"} {
    return sram_output
  }
  if {$start_kind eq "register"} {
    return flop_to_flop
  }
  return ""
}

# Kind of a timing path's start or end pin.
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [instance_kind [[sta::sta_to_db_pin $pin] getInst]]
}

proc pin_name {pin} {
  if {[get_property $pin is_port]} {
    return [regsub {\[\d+\]$} [get_full_name $pin] ""]
  }
  return [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
}

# Loads of a net: the input pins of instances and the output ports.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Next spare inverter in series, when it is the only load of the output.
proc next_inverter {inst} {
  set net [[signal_pin $inst output] getNet]
  set loads [net_loads $net]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set load [[lindex $loads 0] getInst]
  if {[dict exists $::used_spares $load] && [dict get $::used_spares $load] eq "inverter"} {
    return $load
  }
  return ""
}

# find and classify every hold buffer
if {$::env(HOLD_BUFFERS_CLASSIFY)} {
  set def_name [file tail $::env(HOLD_BUFFERS_DEF)]

  # repair's buffers and those of the ECO stage's own repair
  # flow/eco.tcl names the buffers of its repair rounds eco_hold_<N>_, which
  # no change file lists.
  set sources [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold\d+$} $name]} {
      dict set sources $name repair
    } elseif {[regexp {^eco_hold_\d+_} $name]} {
      dict set sources $name eco
    }
  }

  # the change files' buffers
  # Every cell line of a change file whose master is a buffer in the
  # libraries is taken as a hold buffer of the ECO, unless it drives a clock
  # net, where it is a clock tree buffer. The DEF must hold each and lack
  # every cell that the files remove, or it is not the layout after the
  # change.
  foreach cell $::env(HOLD_BUFFERS_ECO_CELLS) {
    lassign $cell name master where
    if {[$block findInst $name] eq "NULL"} {
      error "$where adds $name, which $def_name lacks"
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
      error "$where: $master is in no library"
    }
    if {![$lib_cell is_buffer]} {
      continue
    }
    set output_net [[[$block findInst $name] findITerm Y] getNet]
    if {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
      puts $rows [join [list CLOCKBUF $name $master] \t]
    } else {
      dict set sources $name eco
    }
  }
  foreach removal $::env(HOLD_BUFFERS_ECO_REMOVED) {
    lassign $removal name where
    if {[$block findInst $name] ne "NULL"} {
      error "$where removes $name, which $def_name still holds"
    }
  }

  # sort the spare buffers and inverters that have a load
  # flow/spares.tcl names a spare spare_<region>_<group>_<index>, ties its
  # inputs low and leaves its output open, so a load on the output means that a
  # change put it to use.
  set spare_region_names [lmap {region where members count} $spare_regions {set region}]
  set used_spares [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_\d+_\d+$} [$inst getName] -> region] || $region ni $spare_region_names} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![dict exists $spare_group $master_name]} {
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$lib_cell eq ""} {
      error "spare [$inst getName]: $master_name is in no library"
    }
    if {[$lib_cell is_buffer]} {
      set spare_kind buffer
    } elseif {[$lib_cell is_inverter]} {
      set spare_kind inverter
    } else {
      continue
    }
    set output [signal_pin $inst output]
    if {$output ne "" && [$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]] > 0} {
      dict set used_spares $inst $spare_kind
    }
  }

  # pair the spare inverters, from the head of each series
  set units {}
  dict for {inst spare_kind} $used_spares {
    if {$spare_kind eq "buffer"} {
      lappend units [list $inst ""]
      continue
    }
    set input_net [[signal_pin $inst input] getNet]
    set driver [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
    if {$driver ne "NULL" && [dict exists $used_spares [$driver getInst]] &&
        [dict get $used_spares [$driver getInst]] eq "inverter"} {
      continue
    }
    for {set first $inst} {$first ne ""} {} {
      set second [next_inverter $first]
      if {$second eq ""} {
        break
      }
      lappend units [list $first $second]
      set first [next_inverter $second]
    }
  }

  # A spare counts only where every pin that it feeds, through buffers and
  # inverters, is a register, SRAM or port pin. Others went to slew or logic
  # fixes.
  set hold_names [dict keys $sources]
  set spare_units {}
  foreach unit $units {
    lassign $unit first second
    set last [expr {$second eq "" ? $first : $second}]
    set end_kinds [lsort -unique [lmap end [chain_ends [[signal_pin $last output] getNet]] {lindex $end 0}]]
    set held [expr {[llength $end_kinds] > 0}]
    foreach kind $end_kinds {
      if {$kind ni {register sram port}} {
        set held 0
      }
    }
    if {$held} {
      lappend spare_units $unit
      lappend hold_names [$first getName]
      if {$second ne ""} {
        lappend hold_names [$second getName]
      }
    }
  }
  set counted [dict create]
  foreach name $hold_names {
    dict set counted $name 1
  }
  dict for {inst spare_kind} $used_spares {
    if {![dict exists $counted [$inst getName]]} {
      puts $rows [join [list SPARE [$inst getName] [[$inst getMaster] getName]] \t]
    }
  }

  # classify every hold buffer
  set hold_buffers {}
  foreach name [lsort -dictionary [dict keys $sources]] {
    lappend hold_buffers [list [$block findInst $name] [dict get $sources $name] $name]
  }
  foreach unit $spare_units {
    lassign $unit first second
    set label [$first getName]
    if {$second ne ""} {
      append label + [$second getName]
    }
    lappend hold_buffers [list $first spare $label]
  }
  set hold_count 0
  foreach hold_buffer $hold_buffers {
    lassign $hold_buffer inst source label
    set name [$inst getName]
    incr hold_count
    if {[instance_kind $inst] ne "buffer"} {
      error "$name ([[$inst getMaster] getName]) is not a buffer"
    }
    set input [signal_pin $inst input]
    set output [signal_pin $inst output]
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      error "$name is not connected"
    }
    set input_net [$input getNet]

    # trace the chain both ways
    lassign [chain_start $input_net] start_kind start_name
    set ends [chain_ends [$output getNet]]
    set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
    set class [chain_class $start_kind $end_kinds]
    set decided trace

    # Where logic stops the trace, the worst hold path through the buffer names both ends.
    if {$class eq ""} {
      set decided path
      set through [get_pins -quiet $name/[[$output getMTerm] getName]]
      set path_ends [find_timing_paths -through $through -path_delay min -sort_by_slack -group_path_count 1]
      if {[llength $path_ends] > 0} {
        set path_end [lindex $path_ends 0]
        set path_start [get_property $path_end startpoint]
        set path_stop [get_property $path_end endpoint]
        if {$start_kind ni {port sram register}} {
          set start_kind [pin_kind $path_start]
          set start_name [expr {$start_kind eq "port" ? [pin_name $path_start] : $start_kind}]
        }
        set stop_kind [pin_kind $path_stop]
        set end_kinds [lsort -unique [concat [lsearch -all -inline -not -exact $end_kinds logic] $stop_kind]]
        lappend ends [list $stop_kind [pin_name $path_stop]]
        set class [chain_class $start_kind $end_kinds]
      }
      if {$class eq ""} {
        set class other
        set decided none
      }
    }

    # name the end pin that the class rests on
    set wanted [dict get {sram_input sram port port sram_output register flop_to_flop register other logic} $class]
    set end_pin ""
    foreach end [concat [lsearch -all -inline -index 0 -exact $ends $wanted] $ends] {
      lassign $end kind end_pin
      break
    }
    if {$end_pin eq ""} {
      set end_pin none
    }

    # a chain begins where the input is not driven by another hold buffer
    set head 1
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $counted [[$iterm getInst] getName]]} {
        set head 0
      }
    }
    puts $rows [join [list BUFFER $source $label [[$inst getMaster] getName] $class $decided $start_name $end_pin $head] \t]
  }
  puts "hold_buffers: $hold_count hold buffers classified, [llength $spare_units] of them spares"

  # count the placed cells without fill and macros
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ni $fill_masters} {
      incr cell_count
    }
  }
  puts $rows [join [list CELLS $cell_count] \t]
}

# arrival of the rising edge at every register and SRAM clock pin
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    error "$clock_name is ideal"
  }
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "$clock_name reaches no register"
  }
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "[get_full_name $pin] has no arrival of $clock_name"
    }
    puts $rows [join [list ARRIVAL $clock_name $kind $arrival [get_full_name $pin]] \t]
  }
  puts "hold_buffers: $clock_name at $corner, [llength $pins] clock pins"
}
# arrival at the flops that launch into each SRAM's inputs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set ram [get_cells [$inst getName]]
  set clock_pin [get_pins -of_objects $ram -filter "name==clk"]
  set inputs [get_pins -of_objects $ram -filter "direction==input"]
  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] &&
        ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend launch [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $launch] == 0} {
    error "no flop drives the inputs of [$inst getName]"
  }
  set launch [lsort -real $launch]
  set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  puts $rows [join [list LAUNCH [get_full_name $clock_pin] [llength $launch] [lindex $launch 0] $mean] \t]
}
puts $rows DONE
close $rows
