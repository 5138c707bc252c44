# Design ratios, netlist steps

source flow/settings.tcl

set design_file $::env(RATIOS_FILE)
source scripts/read_design.tcl
set block [ord::get_db_block]

# find the clock gate cells in the Liberty
set gate_cells {}
foreach lib $libs($setup_corner) {
  set handle [open $lib rb]
  set text [read $handle]
  close $handle
  if {[file extension $lib] eq ".gz"} {
    set text [zlib gunzip $text]
  }
  set cell ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [string match "*clock_gating_integrated_cell*" $line]} {
      lappend gate_cells $cell
    }
  }
}
puts "design_ratios: [llength $gate_cells] clock gate cells in the Liberty"
if {[llength $gate_cells] == 0} {
  error "no clock gate cell found in the Liberty"
}

# Return what drives a clock pin once buffers and inverters are passed: the
# clock gate instance, the port, or the first other cell.
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list open ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::gate_cells} {
      return [list gate [$inst getName]]
    }
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {$lib_cell eq "" || !([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      return [list logic "[$inst getName] ($master)"]
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}

# sort the flops by what drives their clock
set flops 0
set gated 0
array set ungated {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set inst_name [$inst getName]
  incr flops
  lassign [clock_source $iterm] kind name
  if {$kind eq "gate"} {
    incr gated
  } else {
    # group the ungated flops by register, without bit index
    set register [regsub {(\\?\[\d+\\?\])?(\$\S*)?$} $inst_name ""]
    lappend ungated($register) "$kind $name"
  }
}
if {$flops == 0} {
  error "no flops found"
}
puts "RESULT flops $flops"
puts "RESULT gated_flops $gated"
foreach register [lsort [array names ungated]] {
  set sources [lsort -unique $ungated($register)]
  puts "UNGATED $register [llength $ungated($register)] [join $sources {, }]"
}

# count the standard cells by threshold flavour
# Spare cells count like any other cell, because they leak at their own
# threshold flavour. Their number is given apart.
array set flavour {R 0 L 0 SL 0 other 0}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  } else {
    incr flavour(other)
  }
}
foreach vt {R L SL other} {
  puts "RESULT cells_$vt $flavour($vt)"
}
puts "RESULT spare_cells $spares"
