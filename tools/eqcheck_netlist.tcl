# Placed netlists for the equivalence check

# write the placed netlist
set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v

# drop the scan outputs, which the RTL ties low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build_dir/eqcheck/place/netlist.v
