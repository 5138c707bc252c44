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

# constraints
set sdc_func [env_or SDC_FUNC constraints/func.sdc]

# cells the repairs may not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_low_port L

# outline
# The core is sized from the netlist, as the standard cells times their
# growth up to placement plus the macros, at the target utilization. Set
# CORE_WIDTH and CORE_HEIGHT in microns to freeze it.
set utilization 0.48
set aspect_ratio 1.6
set cell_growth [env_or CELL_GROWTH 1.05]
set core_width [env_or CORE_WIDTH ""]
set core_height [env_or CORE_HEIGHT ""]
set core_margin 1.08

# macros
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
set scan_chains 8

# shared steps

proc read_libraries {corner} {
  foreach lib $::libs($corner) {
    read_liberty $lib
  }
}

# Read an SDC and stop on any object that it names but the design lacks.
proc read_constraints {file} {
  if {![file exists $file]} {
    error "constraints $file not found"
  }
  tee -variable ::sdc_log [list read_sdc $file]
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
