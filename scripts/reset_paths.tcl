# Reset port fanout, netlist steps

source flow/settings.tcl

set design_file $::env(RESET_PATHS_FILE)
source scripts/read_design.tcl

# hold the test controls as the functional mode does
foreach port {scan_mode scan_en} {
  if {[llength [get_ports -quiet $port]] == 1} {
    set_case_analysis 0 [get_ports $port]
  }
}

# list every pin that each reset port reaches without a register between
foreach port {rst_n ring_rst_n} {
  set found [get_ports -quiet $port]
  if {[llength $found] != 1} {
    puts "MISSING $port"
    continue
  }
  set ends [find_timing_paths -from $found -unconstrained -group_path_count 1000000 \
              -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set kind other
    if {[get_property -quiet $pin is_port]} {
      set kind port
    } else {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      set master [expr {$lib_cell eq "" ? "" : [get_name $lib_cell]}]
      set kind "$master/[get_property $pin lib_pin_name]"
    }
    puts "REACHES $port $name $kind"
  }
  puts "DONE $port"
}
