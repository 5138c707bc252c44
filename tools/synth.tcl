# guimbard-drc synthesis

set design guimbard_drc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set out_dir $build_dir/synth
file mkdir $out_dir
set_thread_count $threads

# read the RTL file list of the design description, leaving out the bench's
set channel [open design.json]
set description [read $channel]
close $channel
regsub {"bench"\s*:\s*\{[^\}]*\}} $description {} description
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> listed]} {
    error "no file list in design.json"
}
set rtl_files [regexp -all -inline {[^"\s,]+\.s?v} $listed]
puts "synth: [llength $rtl_files] RTL files from design.json"

# read the slow corner: RVT flops and clock gates, logic in three flavours, the SRAM last
set lib_dir $platform_dir/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib

# bar the platform's narrow cells, scan flops, latches, falling-edge flops and the flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# keep every register of the RTL under its own name and polarity
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design -ignore_assertions $rtl_files
link_design $design

# keep the instantiated clock gates, also those that are always enabled
foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
}
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[info exists register([get_full_name $cell])]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates kept"

# constraints, which source the sign-off helper
read_sdc -read_dir /opt/signoff constraints/func.sdc

# keep the inner stages for the equivalence check
synthesize -stages $out_dir/stages

# reports and netlist
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/$design.v

# count cells by kind and threshold flavour
array set count {flop 0 clock_gate 0 macro 0 buffer 0 inverter 0 logic 0 R 0 L 0 SL 0}
array set area {flop 0 clock_gate 0 macro 0 buffer 0 inverter 0 logic 0}
set total_cells 0
set total_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind clock_gate
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    set cell_area [get_property $cell area]
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
    incr total_cells
    set total_area [expr {$total_area + $cell_area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        incr count($flavour)
    }
}

# write the summary
set standard_cells [expr {$count(R) + $count(L) + $count(SL)}]
set channel [open $out_dir/summary.txt w]
puts $channel [format "%-12s %8s %12s" kind cells area_um2]
foreach kind {flop clock_gate buffer inverter logic macro} {
    puts $channel [format "%-12s %8d %12.2f" $kind $count($kind) $area($kind)]
}
puts $channel [format "%-12s %8d %12.2f" total $total_cells $total_area]
foreach flavour {R L SL} {
    puts $channel [format "%-12s %8d %11.1f%%" vt_$flavour $count($flavour) [expr {100.0 * $count($flavour) / $standard_cells}]]
}
close $channel
puts [format "synth: %d cells, %.1f um2, %.1f%% SLVT, summary in %s" \
    $total_cells $total_area [expr {100.0 * $count(SL) / $standard_cells}] $out_dir/summary.txt]
