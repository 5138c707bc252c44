# guimbard-drc flow settings

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and folders
set design [env_or DESIGN guimbard_drc]
set build_dir [env_or BUILD_DIR build/$design]
set report_dir $build_dir/reports
set threads [env_or THREADS 4]
file mkdir $report_dir
set_thread_count $threads

# platform
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeram7_256x256
set macro_lef $platform_dir/lef/$macro_master.lef
set site asap7sc7p5t
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl

# Liberty by corner
# The macro has a typical view only, so every corner reads it and the SDC
# derates it instead.
set lib_dir $platform_dir/lib/NLDM
set corner_names {SS TT FF}
foreach corner $corner_names {
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs($corner) $lib_dir/$macro_master.lib
}
set setup_corner SS
set hold_corners {SS FF}
set timing_corners {SS FF}

# constraints
set sdc_func [env_or SDC_FUNC constraints/func.sdc]
set sdc_shift [env_or SDC_SHIFT constraints/shift.sdc]

# cells the repairs may not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_low_port L
set tie_high_master TIEHIx1_ASAP7_75t_R

# outline
# The core was sized from the netlist, as the standard cells times their
# growth up to placement, the spare cells, the taps and the macros, at the
# target utilization. It is frozen at RTL freeze to the size that this gave.
# Clear the two values below to size it from the netlist again.
set utilization 0.48
set aspect_ratio 1.6
set cell_growth [env_or CELL_GROWTH 1.05]
set tap_share 0.0031
set core_width [env_or CORE_WIDTH 354.240]
set core_height [env_or CORE_HEIGHT 221.400]
set core_margin 1.08

# macros
# Each store holds four banks in two facing columns. The stores stand in
# data-flow order from the west, and the floorplan places those that the
# netlist holds.
set bank_stores {u_line_store u_state_store u_ridge_store}
set macro_halo_x 2.16
set macro_halo_y 2.16
set macro_channel 30.0
set macro_back_gap [expr {2 * $macro_halo_x}]
set row_min_width 14.0

# taps
set tap_distance 25

# routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_hor M4
set pin_layer_ver M5
set route_adjustment 0.25

# power grid
set macro_power_mw 4.8
set ir_input_activity 0.2
set supply_pin_layer M9
set supply_top_layers {M8 M9}
set rail_layers {M1 M2}
set rail_width 0.018
# layer width spacing pitch
set supply_straps {
  M5 0.12  0.072 5.4
  M6 0.288 0.096 5.4
  M7 0.544 0.128 10.8
  M8 1.6   1.0   10.8
  M9 1.6   1.0   10.8
}
# The deck wants 45 nm between V6 cuts and wider cut pitches on V8 than
# pdngen picks, so these connections get their own cut pitch.
set supply_cut_pitch {M6 0.078 M8 0.114}

# placement
set place_density [env_or PLACE_DENSITY 0.45]
set scan_tie_fanout 32

# spare cells
# A group holds the gates of a small metal-only fix, and a fix of up to 30
# gates draws on two neighbouring groups. The regions run west to east: the
# west end of the gap between the bank rows, a store's channel, or the east
# region. Each region's groups go among the placed cells of its units there.
set spare_group {
  INVx1_ASAP7_75t_R   4
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AO22x1_ASAP7_75t_R  1
  OA22x2_ASAP7_75t_R  1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R  1
  XNOR2x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R   2
}
set spare_regions {
  pixel_input   west          {u_pix_in}                                2
  line_channel  u_line_store  {u_line_store u_col_dist}                 2
  state_channel u_state_store {u_state_store u_run_state u_row_combine} 3
  ridge_channel u_ridge_store {u_ridge_store u_ridge}                   2
  east_region   east          {u_ridge_decide u_rec_build}              4
}

# scan chains
set scan_chains 8
set scan_length_spread 0.10
set scan_core_clock clk
set scan_ring_clock ring_clk
set scan_lockup_master DLLx1_ASAP7_75t_R
set port_buffer_master BUFx2_ASAP7_75t_R

# clock trees
# Tree wires are estimated on M5, whose resistance is far below the
# platform's clock wire value, and built from the larger clock buffers.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 30
set clock_max_slew 50

# register skew, nominal, in ps
set register_skew_max_ss 30
set register_skew_max_ff 20
set trim_gap 5
set trim_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set trim_drivers {BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# bank branch
# Lead of each bank clock pin over the earliest register that drives the
# bank's inputs, nominal at FF, in ps: the bounds, and the window that the
# flow aims at to leave room for routing.
set bank_clock_lead_min 35
set bank_clock_lead_max 60
set bank_clock_lead_aim {38 50}
set bank_branch_buffer BUFx12_ASAP7_75t_R
set bank_delay_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set bank_gate_master ICGx8DC_ASAP7_75t_SL

# repair margins, in ps for slack and in percent of the limits
# The slew margin covers what extraction adds over the global routes, which
# left hold buffers on long nets to the banks over the limit.
set setup_margin [env_or SETUP_MARGIN 10]
set hold_margin [env_or HOLD_SLACK_MARGIN 10]
# further options of hold repair, from the tool's make include
set hold_repair_args [env_or HOLD_REPAIR_ARGS {}]
set slew_margin 20
set cap_margin 10

# routing and finish
set route_threads [env_or ROUTE_THREADS $threads]
set route_setup_floor -50

# Each threshold flavour has its own fill, which the rows need beside its
# cells. The wide decap cells keep the count of fill instances down.
set fill_masters {}
foreach vt {R L SL} {
  foreach width {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${width}_ASAP7_75t_$vt
  }
}

# shared steps

proc read_libraries {corner} {
  foreach lib $::libs($corner) {
    read_liberty $lib
  }
}

# Read the Liberty of every timing corner, each under its own name.
proc read_corner_libraries {} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib $::libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read both modes once the tree is built: the functional one that the flow
# times, and scan shift with its own scene at each corner, so that repair
# also sees the shift paths, the removal of the resets among them.
proc read_modes {func_sdc} {
  set ::clock_tree_built 1
  set_mode func
  read_constraints $func_sdc
  read_constraints $::sdc_shift shift
  foreach corner $::timing_corners {
    define_scene shift_$corner -mode shift -liberty $::libs($corner)
  }
  set_mode func
  set ::shift_scenes 1
}

# Print a stage's slack in one line and keep it in the summary report.
proc report_stage_timing {stage} {
  set line [format "Timing %s: setup WNS %.1f TNS %.1f (SS), hold WNS %.1f (SS) %.1f (FF)" $stage \
    [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
    [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
  if {[info exists ::shift_scenes]} {
    append line [format ", shift hold %.1f (SS) %.1f (FF)" \
      [worst_slack -min -corner shift_SS] [worst_slack -min -corner shift_FF]]
  }
  append line ", ps"
  puts $line
  set summary $::report_dir/timing_summary.txt
  set lines {}
  if {[file exists $summary]} {
    set fh [open $summary]
    foreach old [split [string trim [read $fh]] \n] {
      if {$old ne "" && ![string match "Timing $stage:*" $old]} {
        lappend lines $old
      }
    }
    close $fh
  }
  lappend lines $line
  set ordered {}
  foreach known {stitch cts_tree cts groute groute_repair route} {
    foreach old [lsearch -all -inline -glob $lines "Timing $known:*"] {
      lappend ordered $old
    }
  }
  foreach old $lines {
    if {$old ni $ordered} {
      lappend ordered $old
    }
  }
  set fh [open $summary w]
  puts $fh [join $ordered \n]
  close $fh
}

# Write the worst hold ends of the functional mode at each hold corner, one a
# line as corner, slack in ps and pin, to compare with sign-off's timer.
proc report_hold_ends {stage} {
  set report $::report_dir/${stage}_hold_ends.txt
  set fh [open $report w]
  foreach corner $::hold_corners {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
      puts $fh [format "%s %.1f %s" $corner [expr {[$path_end slack] * 1e12}] [get_full_name [[$path_end vertex] pin]]]
    }
  }
  close $fh
}

# Print a stage's cell count, areas and utilization (cells, taps and macros
# over the core) in one line.
proc report_stage_area {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_count 0
  set cell_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $::fill_masters} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts [format "Area %s: %d cells and taps, %.1f um2, macros %.1f um2, fill %.1f um2, utilization %.2f%%" \
    $stage $cell_count $cell_area $macro_area $fill_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# Write the latency and skew of each clock at each corner to a report.
proc report_clock_trees {report} {
  file delete $report
  foreach clock [list $::scan_core_clock $::scan_ring_clock] {
    foreach corner $::timing_corners {
      tee -file $report -append [list report_clock_latency -clock $clock -corner $corner -digits 1]
      tee -file $report -append [list report_clock_skew -clock $clock -corner $corner -digits 1]
      tee -file $report -append [list report_clock_skew -hold -clock $clock -corner $corner -digits 1]
    }
  }
}

# Read an SDC and stop on any object that it names but the design lacks.
proc read_constraints {file {mode ""}} {
  if {![file exists $file]} {
    error "constraints $file not found"
  }
  if {$mode eq ""} {
    tee -variable ::sdc_log [list read_sdc $file]
  } else {
    tee -variable ::sdc_log [list read_sdc -mode $mode $file]
  }
  set misses [regexp -all -line {^.*not found.*$} $::sdc_log]
  if {$misses > 0} {
    error "$misses constraints in $file match nothing"
  }
}

# Scan twin of a flop master, or "" for a cell without one.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}
