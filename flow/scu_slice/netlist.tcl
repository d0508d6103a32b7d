# scu_slice netlist of the placed database, without the scan outputs, for the equivalence check
source flow/scu_slice/setup.tcl
read_platform $vts
read_db $build_dir/placed.odb

# The RTL ties the scan outputs low and the layout stitched them, so both sides leave them out.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(NETLIST_OUT)
