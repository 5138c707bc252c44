# Stage netlists for the equivalence check

# read a stage, the placement unless told otherwise
set build_dir $::env(BUILD_DIR)
set stage 3_place
set job place
if {[info exists ::env(NETLIST_STAGE)]} {
    set stage $::env(NETLIST_STAGE)
    set job $::env(EQUIV_JOB)
}
read_db $build_dir/$stage.odb

# The route stage writes the final netlist itself, so only the placed one is
# written here.
if {$stage eq "3_place"} {
    write_verilog $build_dir/3_place.v
}

# drop the scan outputs, which the RTL ties low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build_dir/eqcheck/$job/netlist.v
