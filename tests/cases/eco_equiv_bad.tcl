# Spoiled ECO netlist for the equivalence check's -bad target: the slice's new pipeline flop
# conservative_s2 takes its scan input, the flop ahead of it in the chain, as its data.
source flow/scu_slice/setup.tcl
read_platform $vts
read_verilog $::env(NETLIST_IN)
link_design $design

set flop [[ord::get_db_block] findInst {u_cull.conservative_s2$_DFF_P_}]
if {$flop eq "NULL"} { stop_flow "no conservative_s2 flop in the netlist" }
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm SI] getNet]
write_verilog $::env(NETLIST_OUT)
