# guimbard-drc supply drop estimate

source flow/settings.tcl

# read the placement at the typical corner
read_db $build_dir/3_place.odb
read_libraries TT
set ::clock_tree_built 0
read_constraints $sdc_func
source $rc_tcl

# The platform gives M8 and M9 no resistance, so take their values from
# its extraction rules.
set fh [open $platform_dir/rcx_patterns.rules]
set rules [read $fh]
close $fh
foreach layer {M8 M9} {
  regexp "Metal [string range $layer 1 end] RESOVER 0\nDIST \[^\n\]*\n(\[^\n\]*)" $rules -> first_row
  set_layer_rc -layer $layer -resistance [lindex $first_row 3]
}
estimate_parasitics -placement

# set the power at 1 GHz, each bank at its Liberty power plus the specified 2.0 mW
set_power_activity -input -activity $ir_input_activity
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
  }
}
set ir_report $report_dir/ir_estimate.rpt
file delete $ir_report
tee -file $ir_report -append {report_power -digits 3}

# analyze the drop on each rail, fed at its top straps
foreach net {VDD VSS} {
  tee -file $ir_report -append [list analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file $report_dir/ir_$net.csv]
}
