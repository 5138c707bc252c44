# guimbard-drc bank clock branch

# Arrival of the rising clock edge at a pin in a corner, from the timer.
proc rise_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "bank clocks: no arrival of the rising edge at [get_full_name $pin] in $corner: $text"
  }
  return $late
}

# The bank clock gates: the clock gates that drive a macro's clock pin.
proc bank_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      error "bank clocks: the clock of [$inst getName] comes from no clock gate"
    }
    lappend gates [list [$inst getName] [[$driver getInst] getName]]
  }
  if {[llength $gates] == 0} {
    error "bank clocks: no banks found"
  }
  return $gates
}

# The banks, each as {ram gate launch_clock_pins}, the launching registers
# being the flops whose outputs reach the bank's inputs.
proc bank_branches {} {
  set banks {}
  foreach pair [bank_gates] {
    lassign $pair ram gate
    set inputs [get_pins -of_objects [get_cells $ram] -filter "direction==input"]
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $pin is_register_clock] &&
          ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend launch $pin
      }
    }
    if {[llength $launch] == 0} {
      error "bank clocks: no flop drives the inputs of $ram"
    }
    lappend banks [list $ram $gate $launch]
  }
  return $banks
}

# Lead of a bank's clock pin over the earliest of its launching registers,
# in a corner.
proc bank_lead {bank corner} {
  lassign $bank ram gate launch
  set earliest ""
  foreach pin $launch {
    set arrival [rise_arrival $pin $corner]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return [expr {$earliest - [rise_arrival [get_pins $ram/clk] $corner]}]
}

# Setup slack at SS of a bank gate's enable.
proc gate_enable_slack {bank} {
  set pin [get_pins [lindex $bank 1]/ENA]
  tee -quiet -variable text [list report_checks -path_delay max -corner SS -to $pin -format end -digits 3]
  if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "bank clocks: no setup check at [get_full_name $pin]: $text"
  }
  return $slack
}

proc report_banks {banks stage report} {
  set lines {}
  foreach bank $banks {
    lappend lines [format "%-8s %-45s lead SS %6.1f FF %6.1f ps, gate enable setup slack SS %6.1f ps" \
      $stage [lindex $bank 0] [bank_lead $bank SS] [bank_lead $bank FF] [gate_enable_slack $bank]]
  }
  set fh [open $report a]
  puts $fh [join $lines \n]
  close $fh
  puts [join $lines \n]
}

# Buffer on a clock net at (x, y) in microns: its input on input_net, and
# the given load pins moved onto its output. Returns the output net.
proc add_clock_buffer {name master x y input_net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $output
}

# Buffer just above a clock pin, in front of it.
proc insert_clock_buffer {name master pin} {
  lassign [[$pin getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [add_clock_buffer $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}] \
    [$pin getNet] [list $pin]]
}

# Earliest and latest arrival at the loads of a leaf net, at FF and at SS.
proc leaf_spread {net} {
  set early {}
  set late {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [sta::db_to_sta_pin $iterm]
      lappend early [rise_arrival $pin FF]
      lappend late [rise_arrival $pin SS]
    }
  }
  set early [lsort -real $early]
  set late [lsort -real $late]
  return [list [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
}

# Distance of a leaf's mean arrival from the median register, with the SS
# distance scaled to FF by the ratio of the medians. A leaf that ends past the
# latest register at either corner widens the skew and is ruled out.
proc leaf_cost {net median latest} {
  lassign [leaf_spread $net] ff_min ff_max ss_min ss_max
  lassign $median ff_median ss_median
  lassign $latest ff_latest ss_latest
  set corner_ratio [expr {$ss_median / $ff_median}]
  set cost [expr {pow(($ff_min + $ff_max) / 2 - $ff_median, 2) + pow((($ss_min + $ss_max) / 2 - $ss_median) / $corner_ratio, 2)}]
  if {$ff_max > $ff_latest || $ss_max > $ss_latest} {
    set cost [expr {$cost + 1e4}]
  }
  return $cost
}

# Smallest and largest lead at FF over the banks.
proc lead_range {banks} {
  set leads [lsort -real [lmap bank $banks {bank_lead $bank FF}]]
  return [list [lindex $leads 0] [lindex $leads end]]
}

# Size delay stages alike: the first of bank_delay_buffers, from the
# smallest delay up, with which the condition holds, else the one with the
# most delay.
proc pick_delay_buffer {stages condition} {
  foreach master [lreverse $::bank_delay_buffers] {
    foreach stage $stages {
      $stage swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    if {[uplevel 1 [list expr $condition]]} {
      return
    }
  }
}

# Distance of a lead at FF from the aim, in ps, 0 inside it.
proc aim_distance {lead} {
  lassign $::bank_clock_lead_aim low high
  return [expr {max(0.0, $low - $lead, $lead - $high)}]
}

# Size a delay stage in front of a bank gate to the clock buffer that brings
# the bank's lead nearest the aim, and return that distance.
proc size_bank_stage {stage bank} {
  set best ""
  foreach master $::bank_delay_buffers {
    $stage swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set distance [aim_distance [bank_lead $bank FF]]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $master $distance]
    }
  }
  $stage swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  return [lindex $best 1]
}
