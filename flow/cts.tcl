# guimbard-drc clock trees

source flow/settings.tcl
source flow/bank_clocks.tcl
source flow/scan_order.tcl

# read the stitched placement at both corners
read_db $build_dir/3_stitch.odb
read_corner_libraries
set ::clock_tree_built 0
set cts_sdc $sdc_func
read_constraints $cts_sdc
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# take the bank gates off the clock net
set gate_of [dict create]
foreach pair [bank_gates] {
  lassign $pair ram gate
  dict set gate_of $ram [$block findInst $gate]
  [[$block findInst $gate] findITerm CLK] disconnect
}

# place each bank gate beside its macro's clock pin, on the channel side
set core [$block getCoreArea]
set halo [expr {round(($macro_halo_x + 0.3) * $dbu)}]
dict for {ram gate} $gate_of {
  set macro [$block findInst $ram]
  set box [$macro getBBox]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - $width}]
  }
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $gate setLocation $x $y
  $gate swapMaster [$db findMaster $bank_gate_master]
}
detailed_placement

# build the register and ring trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# delay the register leaves that the tree left early
unset_timing_derate
estimate_parasitics -placement
set ff {}
set ss {}
set leaves {}
foreach pin [all_registers -clock [get_clocks $scan_core_clock] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend ff [rise_arrival $pin FF]
    lappend ss [rise_arrival $pin SS]
    lappend leaves [$iterm getNet]
  }
}
set ff [lsort -real $ff]
set ss [lsort -real $ss]
set middle [expr {[llength $ff] / 2}]
set median [list [lindex $ff $middle] [lindex $ss $middle]]
set latest [list [lindex $ff end] [lindex $ss end]]
puts [format "Trim: median register FF %.1f SS %.1f ps, latest FF %.1f SS %.1f ps" {*}$median {*}$latest]
set count 0
foreach net [lsort -unique $leaves] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [leaf_spread $net] ff_min ff_max ss_min ss_max
  if {$ff_max >= [lindex $median 0] - $trim_gap} {
    continue
  }
  set leaf_buffer [$driver getInst]
  set best [list none [leaf_cost $net $median $latest]]
  set trim_net [insert_clock_buffer clk_trim_$count [lindex $trim_buffers 0] [$leaf_buffer findITerm A]]
  set trim [[$trim_net getFirstOutput] getInst]
  foreach master $trim_buffers {
    $trim swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set cost [leaf_cost $net $median $latest]
    if {$cost < [lindex $best 1]} {
      set best [list $master $cost]
    }
  }
  if {[lindex $best 0] ne "none"} {
    $trim swapMaster [$db findMaster [lindex $best 0]]
    $trim setDoNotTouch 1
    incr count
    set step "[lindex $best 0] in front"
  } else {
    # no buffer fits: take it out and try a weaker leaf buffer
    set input [$leaf_buffer findITerm A]
    set upstream [[$trim findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $trim_net
    $input connect $upstream
    set original [[$leaf_buffer getMaster] getName]
    set best [list $original [leaf_cost $net $median $latest]]
    foreach master $trim_drivers {
      $leaf_buffer swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set cost [leaf_cost $net $median $latest]
      if {$cost < [lindex $best 1]} {
        set best [list $master $cost]
      }
    }
    $leaf_buffer swapMaster [$db findMaster [lindex $best 0]]
    $leaf_buffer setDoNotTouch [expr {[lindex $best 0] ne $original}]
    set step [expr {[lindex $best 0] eq $original ? "left" : "leaf buffer [lindex $best 0]"}]
  }
  estimate_parasitics -placement
  lassign [leaf_spread $net] new_min new_max
  puts [format "Trim: %-26s FF %.1f to %.1f ps, now %.1f to %.1f ps, %s" [$net getName] $ff_min $ff_max $new_min $new_max $step]
}

# find the trunk, the loads of the root buffer that the clock port drives,
# and the bank gates of each store north and south of the channel
set root_inputs [[$block findNet $scan_core_clock] getITerms]
if {[llength $root_inputs] != 1 || [[[lindex $root_inputs 0] getMTerm] getName] ne "A"} {
  error "bank clocks: the port $scan_core_clock drives no single root buffer"
}
set root [[lindex $root_inputs 0] getInst]
set trunk {}
foreach load [[[$root findITerm Y] getNet] getITerms] {
  set inst [$load getInst]
  if {$inst eq $root} {
    continue
  }
  if {[$inst findITerm Y] eq "NULL"} {
    error "bank clocks: [$inst getName] hangs on the root buffer [$root getName] and is no buffer"
  }
  lappend trunk $inst
}
puts "Bank clocks: [llength $trunk] trunk buffers under [$root getName]"
dict for {ram gate} $gate_of {
  lassign [[[$block findInst $ram] findITerm clk] getAvgXY] found pin_x pin_y
  set store [lindex [split $ram .] 0]
  dict lappend pins_x $store [expr {double($pin_x) / $dbu}]
  if {$pin_y < ([$core yMin] + [$core yMax]) / 2} {
    dict lappend south_gates $store [$gate findITerm CLK]
  } else {
    dict lappend north_gates $store [$gate findITerm CLK]
  }
}
set core_top [expr {double([$core yMax]) / $dbu}]
foreach store [dict keys $pins_x] {
  if {$store ni $bank_stores} {
    error "bank clocks: $store is no known store"
  }
}

# each store's banks: a copy of the trunk buffer nearest its column, on the
# same input net, then one buffer up and one down the column
foreach store $bank_stores {
  if {![dict exists $pins_x $store]} {
    continue
  }
  set pins [dict get $pins_x $store]
  set column_x [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  set tap ""
  foreach inst $trunk {
    set distance [expr {abs(double([lindex [$inst getLocation] 0]) / $dbu - $column_x)}]
    if {$tap eq "" || $distance < $tap_distance} {
      set tap $inst
      set tap_distance $distance
    }
  }
  lassign [$tap getLocation] tap_x tap_y
  set tap_x [expr {double($tap_x) / $dbu}]
  set tap_y [expr {double($tap_y) / $dbu}]
  set name bank_clkbuf_[string map {u_ "" _store ""} $store]
  puts "Bank clocks: $store taps the trunk at [$tap getName]"
  set net [add_clock_buffer $name $bank_branch_buffer $tap_x [expr {$tap_y + 0.27}] [[$tap findITerm A] getNet] {}]
  add_clock_buffer ${name}_north $bank_branch_buffer $column_x [expr {($tap_y + $core_top) / 2}] \
    $net [dict get $north_gates $store]
  add_clock_buffer ${name}_south $bank_branch_buffer $column_x [expr {$tap_y / 2}] \
    $net [dict get $south_gates $store]
}
detailed_placement

# delay the register tree under the trunk buffers until every bank leads by
# the aim
read_modes $cts_sdc
unset_timing_derate
estimate_parasitics -placement
set banks [bank_branches]
file delete $report_dir/4_bank_clocks.rpt
report_banks $banks branch $report_dir/4_bank_clocks.rpt
lassign $bank_clock_lead_aim aim_low aim_high
set stage 0
while {[lindex [lead_range $banks] 0] < $aim_low} {
  if {$stage == 6} {
    error "bank clocks: six delay stages under the trunk leave a lead under $aim_low ps"
  }
  set stages {}
  foreach inst $trunk {
    set output [$inst findITerm Y]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    lassign [$inst getLocation] x y
    set master [expr {$stage == 0 ? [[$inst getMaster] getName] : [lindex $bank_delay_buffers 0]}]
    set stage_net [add_clock_buffer clk_trunk_delay_${stage}_[lsearch $trunk $inst] $master \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}] [$output getNet] $loads]
    lappend stages [[$stage_net getFirstOutput] getInst]
  }
  if {$stage > 0} {
    pick_delay_buffer $stages {[lindex [lead_range $banks] 0] >= $aim_low}
  }
  estimate_parasitics -placement
  incr stage
}
puts "Bank clocks: $stage delay stages under each trunk buffer"

# slow each bank that leads by more than the aim, a stage at a time while a
# stage brings its lead nearer the aim, until none changes
set local 0
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  foreach bank $banks {
    lassign $bank ram gate_name launch
    while {[bank_lead $bank FF] > $aim_high} {
      set before [aim_distance [bank_lead $bank FF]]
      set gate_clock [[$block findInst $gate_name] findITerm CLK]
      set stage_net [insert_clock_buffer bank_clk_delay_$local [lindex $bank_delay_buffers 0] $gate_clock]
      set stage [[$stage_net getFirstOutput] getInst]
      if {[size_bank_stage $stage $bank] >= $before} {
        # take the stage out again: a lead just over the aim lies nearer it
        # than any stage leaves it
        set upstream [[$stage findITerm A] getNet]
        $gate_clock disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        $gate_clock connect $upstream
        estimate_parasitics -placement
        break
      }
      incr local
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
puts "Bank clocks: $local delay stages in front of bank gates"
detailed_placement

# check both bounds before hold repair
estimate_parasitics -placement
report_banks $banks scheduled $report_dir/4_bank_clocks.rpt
lassign [lead_range $banks] lead_low lead_high
if {$lead_low < $bank_clock_lead_min || $lead_high > $bank_clock_lead_max} {
  error "bank clocks: leads of $lead_low to $lead_high ps at FF, outside $bank_clock_lead_min to $bank_clock_lead_max ps"
}

# keep the branch, the delays and the trims as built
foreach inst [$block getInsts] {
  if {[regexp {^(bank_clk|clk_trim_|clk_trunk_delay_)} [$inst getName]] || $inst in [dict values $gate_of]} {
    $inst setDoNotTouch 1
    [[$inst findITerm [expr {[$inst findITerm Y] eq "NULL" ? "GCLK" : "Y"}]] getNet] setDoNotTouch 1
  }
}

# order the scan chains by clock leaf
set chain_file $report_dir/3_scan_chains.txt
set new_chain_file $report_dir/4_scan_chains.txt
source flow/chain_order.tcl

# read the constraints again, with their derates, now that the port budgets
# can follow the tree
read_modes $cts_sdc
estimate_parasitics -placement
report_stage_timing cts_tree

# repair setup and hold at both corners, then the slews that hold buffers broke
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
check_placement -verbose

# report the trees
estimate_parasitics -placement
report_clock_trees $report_dir/4_cts_clocks.rpt
set timing_report $report_dir/4_cts_timing.rpt
file delete $timing_report
foreach corner $timing_corners {
  tee -file $timing_report -append [list report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1]
  tee -file $timing_report -append [list report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1]
}
report_stage_area cts
report_stage_timing cts

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
