# A level's netlist without its scan outputs, for the equivalence check
# The RTL ties the scan outputs low and the layout stitches them, so both sides leave them out.
source $::env(LEVEL_SETUP)
read_platform $vts
if {[info exists ::env(SLICE_LEF)]} { read_slice_views }
read_verilog $::env(NETLIST_IN)
link_design $design

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(NETLIST_OUT)
