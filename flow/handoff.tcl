# guimbard-drc hand-off views

source flow/settings.tcl

set handoff_dir $build_dir/handoff
set final_db $build_dir/6_final.odb
set lef_view $handoff_dir/$design.lef
set spef_view $handoff_dir/$design.spef
set netlist_view $handoff_dir/$design.v
set straps_view $build_dir/handoff_straps.txt
set modes [list func $sdc_func func_fast $sdc_func shift $sdc_shift]
set step [env_or HANDOFF_STEP ""]
file mkdir $handoff_dir

# The views carry the sign-off modes, in which scan_en is held.
unset -nocomplain ::env(FREE_SCAN_ENABLE)

# Stop on the first input that is missing.
proc require {args} {
  foreach path $args {
    if {![file exists $path]} {
      error "handoff: $path not found"
    }
  }
}

# Print what a step wrote, and stop on an empty file.
proc announce {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff: $path was not written"
  }
  puts [format "handoff: wrote %s (%d bytes)" $path [file size $path]]
}

# Read the routed design with the parasitics of the hand-off.
proc read_final {corners} {
  require $::final_db $::spef_view
  read_db $::final_db
  if {[llength $corners] == 1} {
    read_libraries [lindex $corners 0]
  } else {
    read_corner_libraries
  }
  read_spef $::spef_view
}

switch $step {
  layout {
    require $final_db $platform_dir/rcx_patterns.rules
    read_db $final_db

    # abstract, with every layer in use blocked over the die
    # The supply pins are the grid's top straps, which the floorplan makes
    # pins of with define_pdn_grid -pins.
    write_abstract_lef -bloat_occupied_layers $lef_view
    announce $lef_view

    # list the top supply straps for the view check
    # They are read from the routed special wires, not from the pins, so that
    # the check compares the abstract with the metal itself.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set top_level 0
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            continue
          }
          set layer [$box getTechLayer]
          set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
          lappend straps [list [$net getName] [$net getSigType] [$layer getRoutingLevel] [$layer getName] \
            [expr {([$box xMin] - [$die xMin]) / double($dbu)}] [expr {([$box yMin] - [$die yMin]) / double($dbu)}] \
            [expr {([$box xMax] - [$die xMin]) / double($dbu)}] [expr {([$box yMax] - [$die yMin]) / double($dbu)}]]
        }
      }
    }
    set fh [open $straps_view w]
    puts $fh "# top supply straps of $final_db, net use layer and box in um from the die origin"
    set count 0
    foreach strap $straps {
      lassign $strap net use level layer x0 y0 x1 y1
      if {$level == $top_level} {
        puts $fh [format "%s %s %s %.4f %.4f %.4f %.4f" $net $use $layer $x0 $y0 $x1 $y1]
        incr count
      }
    }
    close $fh
    if {$count == 0} {
      error "handoff: $final_db has no supply straps"
    }
    announce $straps_view

    # parasitics of the routed wires
    # The extraction runs without -for_timing, so that a wiring fault stops
    # the step instead of passing as a warning.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_view
    announce $spef_view
  }

  constraints {
    set mode [env_or HANDOFF_MODE func]
    if {![dict exists $modes $mode]} {
      error "handoff: no mode $mode, only [dict keys $modes]"
    }

    # read the mode at the slow corner alone
    # The reference register of each port budget is chosen on the extracted
    # tree, as sign-off chooses it at SS, and written out by name, so the file
    # needs no helper. With one corner loaded the driving cells are written
    # without a library name, so the file reads at any corner.
    read_final [list $setup_corner]
    set ::clock_tree_built 1

    # take the fast grade's period only for its own view
    if {$mode eq "func_fast"} {
      if {![info exists ::env(CLK_PERIOD)]} {
        error "handoff: the fast grade's view needs CLK_PERIOD"
      }
    } else {
      unset -nocomplain ::env(CLK_PERIOD)
    }
    read_constraints [dict get $modes $mode]

    set sdc_view $handoff_dir/${design}_$mode.sdc
    write_sdc $sdc_view
    announce $sdc_view
  }

  model {
    set corner [env_or HANDOFF_CORNER SS]
    if {$corner ni $timing_corners} {
      error "handoff: no corner $corner, only $timing_corners"
    }
    set func_view $handoff_dir/${design}_func.sdc
    require $func_view

    # drop the driving cells from the functional constraints
    # Some timers count a port's driving cell into every arc of the model
    # that starts there, and so the clock buffer's delay into every check.
    set fh [open $func_view]
    set lines [split [read $fh] \n]
    close $fh
    set kept {}
    set dropped 0
    foreach line $lines {
      if {[string match "set_driving_cell *" $line]} {
        if {[string index $line end] eq "\\"} {
          error "handoff: a set_driving_cell line of $func_view goes on"
        }
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$dropped == 0} {
      error "handoff: $func_view has no set_driving_cell line"
    }
    set model_sdc $build_dir/handoff_model_$corner.sdc
    set fh [open $model_sdc w]
    puts -nonewline $fh [join $kept \n]
    close $fh
    puts "handoff: wrote $model_sdc without its $dropped set_driving_cell lines"

    # write the model of one corner, alone in its session
    # With both corners loaded, the FF model took the SS minimum period.
    read_final [list $corner]
    read_constraints $model_sdc
    set lib_view $handoff_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $lib_view
    announce $lib_view
  }

  check_views {
    set lib_views {}
    foreach corner $timing_corners {
      lappend lib_views $corner $handoff_dir/${design}_$corner.lib
    }
    require $tech_lef $lef_view $netlist_view $straps_view {*}[dict values $lib_views]
    set report $report_dir/handoff_views.rpt
    file delete $report

    # read the abstract back
    read_lef $tech_lef
    read_lef $lef_view
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "handoff: $lef_view holds no macro $design"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set pin_layers {}
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        lappend lef_pins [$mterm getName]
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set obstruction_layers {}
    foreach box [$master getObstructions] {
      lappend obstruction_layers [[$box getTechLayer] getName]
    }
    set lines {}
    lappend lines [format "LEF %s: %.3f x %.3f um, %d pins, %d of them signals" $design \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      [llength [$master getMTerms]] [llength $lef_pins]]
    lappend lines "LEF pin shapes by layer: $pin_layers"
    lappend lines "LEF obstructions: [lsort -unique $obstruction_layers]"

    # read the layout's top supply straps
    set straps {}
    set uses {}
    set number {-?\d+\.\d+}
    set fh [open $straps_view]
    foreach line [split [read $fh] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {![regexp "^(\\S+) (POWER|GROUND) (\\S+) ($number $number $number $number)\$" $line -> net use layer box]} {
        error "handoff: unparsed line in $straps_view: $line"
      }
      dict set uses $net $use
      dict lappend straps $net "$layer $box"
    }
    close $fh
    foreach net {VDD VSS} {
      if {![dict exists $straps $net]} {
        error "handoff: $straps_view lists no straps of $net"
      }
    }
    set top_layers [lsort -unique [lmap strap [concat {*}[dict values $straps]] {lindex $strap 0}]]
    if {[llength $top_layers] != 1} {
      error "handoff: $straps_view lists straps on $top_layers, not on one layer"
    }
    set top_layer [lindex $top_layers 0]

    # compare each supply pin with its straps
    # Every shape must be one of the net's straps, on the same layer, with
    # the same box, and every strap must have its shape.
    set supply_faults {}
    dict for {net expected} $straps {
      set use [dict get $uses $net]
      set mterm [$master findMTerm $net]
      if {$mterm eq "NULL"} {
        lappend supply_faults "$net is no pin"
        lappend lines "LEF $net: missing, layout has [llength $expected] straps on $top_layer"
        continue
      }
      if {[$mterm getSigType] ne $use} {
        lappend supply_faults "$net is USE [$mterm getSigType], not $use"
      }
      if {[$mterm getIoType] ne "INOUT"} {
        lappend supply_faults "$net is DIRECTION [$mterm getIoType], not INOUT"
      }
      set shapes {}
      set widths {}
      set centers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia]} {
            lappend shapes "via [[$box getTechVia] getName]"
            continue
          }
          lappend shapes [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
          if {[$box getDX] < [$box getDY]} {
            lappend widths [format %.3f [expr {[$box getDX] / double($dbu)}]]
            lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
          } else {
            lappend widths [format %.3f [expr {[$box getDY] / double($dbu)}]]
            lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
      }
      set shape_layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      if {[llength $shapes] == 0} {
        lappend supply_faults "$net has no shapes"
      } elseif {$shape_layers ne [list $top_layer]} {
        lappend supply_faults "$net has shapes on [join $shape_layers {, }], not on $top_layer alone"
      }
      if {[llength $shapes] != [llength $expected]} {
        lappend supply_faults "$net has [llength $shapes] shapes for [llength $expected] straps"
      }
      set unmatched {}
      foreach shape $shapes {
        if {$shape ni $expected} {
          lappend unmatched $shape
        }
      }
      set uncovered {}
      foreach strap $expected {
        if {$strap ni $shapes} {
          lappend uncovered $strap
        }
      }
      if {[llength $unmatched]} {
        lappend supply_faults "$net has [llength $unmatched] shapes off the straps, first {[lindex $unmatched 0]}"
      }
      if {[llength $uncovered]} {
        lappend supply_faults "$net has no shape on [llength $uncovered] straps, first {[lindex $uncovered 0]}"
      }
      set centers [lsort -integer $centers]
      set pitches [lsort -unique [lmap low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
        format %.3f [expr {($high - $low) / double($dbu)}]
      }]]
      lappend lines [format "LEF %s: USE %s, %s, %d shapes on %s, %s um wide, pitch %s um, layout %d straps on %s" \
        $net [$mterm getSigType] [$mterm getIoType] [llength $shapes] [join $shape_layers /] \
        [join [lsort -unique $widths] /] [join $pitches /] [llength $expected] $top_layer]
    }
    if {[llength $supply_faults]} {
      lappend lines "LEF supply pins: differ from the layout"
    } else {
      lappend lines "LEF supply pins: match the layout's $top_layer straps"
    }

    # link the models under a wrapper with the netlist's ports
    set fh [open $netlist_view]
    set header [read $fh 200000]
    close $fh
    set ports {}
    foreach {match direction range name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $header] {
      lappend ports $direction [string trim $range] $name
    }
    if {[llength $ports] == 0} {
      error "handoff: no ports found in $netlist_view"
    }
    set wrapper $build_dir/handoff_wrapper.v
    set fh [open $wrapper w]
    set names [lmap {direction range name} $ports {set name}]
    puts $fh "module ${design}_wrapper ([join $names {, }]);"
    foreach {direction range name} $ports {
      puts $fh "  $direction $range $name;"
    }
    puts $fh "  $design u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $fh "endmodule"
    close $fh

    define_corners {*}$timing_corners
    dict for {corner path} $lib_views {
      read_liberty -corner $corner $path
    }
    read_verilog $wrapper
    link_design ${design}_wrapper

    # compare the pins of both views
    set lib_pins [lmap pin [get_pins u_block/*] {regsub {^u_block/} [get_full_name $pin] {}}]
    set missing {}
    foreach pin $lef_pins {
      if {$pin ni $lib_pins} {
        lappend missing $pin
      }
    }
    set extra {}
    foreach pin $lib_pins {
      if {$pin ni $lef_pins} {
        lappend extra $pin
      }
    }
    lappend lines "Liberty pins: [llength $lib_pins], LEF signal pins without Liberty: [llength $missing],\
      Liberty pins without LEF: [llength $extra]"
    foreach line $lines {
      puts $line
    }
    set fh [open $report w]
    puts $fh [join $lines \n]
    close $fh
    if {[llength $missing] || [llength $extra]} {
      error "handoff: the LEF and Liberty pins differ: [lrange [concat $missing $extra] 0 9]"
    }
    if {[llength $supply_faults]} {
      error "handoff: the LEF supply pins differ from the layout: [join $supply_faults {; }]"
    }

    # time a few ports through the models
    # The inputs have ideal slews and each output 4 fF, as the SDC gives them.
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_load 4 [all_outputs]
    set fh [open $report a]
    puts $fh "Model arcs in ps, as SS min:max:FF min:max, with ideal input slews and 4 fF on each output."
    puts $fh "Each clock-to-output arc is listed twice, for the late and the early times of the model."
    close $fh
    foreach {pin clock} {s_pix_tvalid clk s_pix_tdata[0] clk m_rec_tready clk ring_sin ring_clk
        m_rec_tvalid clk m_rec_tdata[0] clk ring_sout ring_clk scan_out[0] clk} {
      tee -file $report -append [list report_edges -from u_block/$clock -to u_block/$pin -digits 1]
    }
    announce $report
  }

  check_timing {
    require $netlist_view $spef_view $tech_lef $macro_lef {*}$cell_lefs
    set report $report_dir/handoff_timing.rpt
    file delete $report

    # read the netlist and its parasitics at both corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $macro_lef]] {
      read_lef $lef
    }
    read_corner_libraries
    read_verilog $netlist_view
    link_design $design

    # read both modes from their written constraints
    set_mode func
    read_constraints $handoff_dir/${design}_func.sdc
    read_constraints $handoff_dir/${design}_shift.sdc shift
    foreach corner $timing_corners {
      define_scene shift_$corner -mode shift -liberty $libs($corner)
    }
    set_mode func

    # annotate every scene, the shift ones included
    read_spef $spef_view
    tee -variable annotation [list report_parasitic_annotation -report_unannotated]
    set fh [open $report w]
    puts -nonewline $fh $annotation
    close $fh

    # stop on a driver without parasitics whose net has loads
    # A dangling output, such as an unused adder carry, has no wire to extract.
    set loaded {}
    foreach {match name} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend loaded $name
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] > 0} {
        lappend loaded $name
      }
    }
    if {[llength $loaded] > 0} {
      error "handoff: [llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
    }
    set lines {}
    foreach corner $timing_corners {
      lappend lines [format "func %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    foreach corner $timing_corners {
      lappend lines [format "shift %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner shift_$corner] [worst_slack -min -corner shift_$corner]]
    }
    set fh [open $report a]
    foreach line $lines {
      puts $line
      puts $fh $line
    }
    close $fh
    announce $report
  }

  default {
    error "handoff: HANDOFF_STEP must be layout, constraints, model, check_views or check_timing"
  }
}
