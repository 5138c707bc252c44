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

  # Rename each net that shares its name with an instance, because Verilator refuses such a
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

# report the power of each run
foreach workload [split $::env(POWER_WORKLOADS) ,] {
  puts "power_ratios: power of $workload"
  set report $out_dir/reports/$workload.power.rpt
  file delete $report
  tee -file $report -append [list read_saif -scope guimbard_drc_power/bench/dut $out_dir/activity/$workload.saif]
  tee -file $report -append {report_activity_annotation}
  tee -file $report -append {report_power -digits 4}
}
