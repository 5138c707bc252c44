# guimbard-drc bank clocks scheduled early
#
# The tree builder balances each bank's clock gate with the registers, so a
# bank's clock pin sees the edge about when the registers that drive its
# inputs do, and hold repair buffers each input for the bank's 50 ps hold.
# The specification's clocking section sets how much earlier the bank clock
# pins see the edge than the earliest of those registers:
# bank_clock_lead_min to bank_clock_lead_max, nominal at FF.
#
# The tree builder gives each bank gate a leaf buffer of its own. Once the
# tree stands, each bank's branch moves up the register tree, one net at a
# time, until its clock pin leads by the minimum: on each net first through
# its leaf buffer, then with the gate straight on the net, since the leaf
# buffer's delay is about half that of a level of the tree. A branch cannot
# start lower down without a long wire of its own, and that is slower than
# the tree's trunk: from the clock port, a buffer reached the far banks 36 ps
# after their registers at FF.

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

# Leaf buffer of a bank gate: the buffer that drives the gate's clock pin
# and nothing else.
proc leaf_buffer {gate} {
  set net [[$gate findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 ||
      ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "bank clocks: the gate [$gate getName] has no leaf buffer of its own"
  }
  return [$driver getInst]
}

# Hang a bank's branch on a tree net: through its leaf buffer, or with the
# gate straight on the net and the leaf buffer left without a load.
proc hang_bank {gate buffer net via_buffer} {
  set gate_clock [$gate findITerm CLK]
  set buffer_input [$buffer findITerm A]
  set buffer_net [[$buffer findITerm Y] getNet]
  $gate_clock disconnect
  if {$via_buffer} {
    $buffer_input disconnect
    $buffer_input connect $net
    $gate_clock connect $buffer_net
  } else {
    $gate_clock connect $net
  }
}

# Move each bank's branch up the register tree until its clock pin leads by
# at least the minimum at FF. Moving one bank loads the nets of others, so
# the banks are gone over until all lead. Times are nominal: the derates are
# taken off here and come back with the constraints.
proc schedule_bank_clocks {report} {
  set block [ord::get_db_block]
  file delete $report
  unset_timing_derate
  estimate_parasitics -placement
  set banks [bank_branches]
  report_banks $banks tree $report
  foreach bank $banks {
    lassign $bank ram gate_name launch
    set gate [$block findInst $gate_name]
    set buffer($ram) [leaf_buffer $gate]
    set net($ram) [[$buffer($ram) findITerm A] getNet]
    set via_buffer($ram) 1
  }
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moved 0
    foreach bank $banks {
      lassign $bank ram gate_name launch
      set gate [$block findInst $gate_name]
      while {[bank_lead $bank FF] < $::bank_clock_lead_min} {
        if {$via_buffer($ram)} {
          set via_buffer($ram) 0
        } else {
          set parent [$net($ram) getFirstOutput]
          if {$parent eq "NULL"} {
            error "bank clocks: $ram reaches the clock port short of $::bank_clock_lead_min ps lead"
          }
          set parent_input [[$parent getInst] findITerm A]
          if {$parent_input eq "NULL"} {
            error "bank clocks: $ram: the tree above [$net($ram) getName] passes [[$parent getInst] getName]"
          }
          set net($ram) [$parent_input getNet]
          set via_buffer($ram) 1
        }
        hang_bank $gate $buffer($ram) $net($ram) $via_buffer($ram)
        estimate_parasitics -placement
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }

  # take out the leaf buffers left without a load
  foreach bank $banks {
    lassign $bank ram gate_name launch
    set name [$buffer($ram) getName]
    if {$via_buffer($ram)} {
      set step "through $name on [$net($ram) getName]"
    } else {
      set buffer_net [[$buffer($ram) findITerm Y] getNet]
      odb::dbInst_destroy $buffer($ram)
      odb::dbNet_destroy $buffer_net
      set step "straight on [$net($ram) getName], $name removed"
    }
    puts "Bank clocks: $ram $step"
  }
  estimate_parasitics -placement
  report_banks $banks moved $report
  foreach bank $banks {
    set lead [bank_lead $bank FF]
    if {$lead < $::bank_clock_lead_min || $lead > $::bank_clock_lead_max} {
      error "bank clocks: [lindex $bank 0] leads by [format %.1f $lead] ps at FF, outside\
        $::bank_clock_lead_min to $::bank_clock_lead_max ps"
    }
  }
}
