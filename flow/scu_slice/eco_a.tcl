# scu_slice ECO A on revision A's routed database: the CONSERVATIVE bit's logic from the patched
# netlist, new flops on their neighbours' clock leaves and chains, and only changed nets rerouted
source flow/scu_slice/setup.tcl
source flow/eco/eco.tcl
read_corners $vts {SS FF}
set ::clock_tree_built 1
read_db $::env(START_DB)
read_block_sdc
set_propagated_clock [all_clocks]
clock_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Start
set start [record_cells]
set start_frozen [frozen_parts]
check_scan_chains "start"
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "start, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
remove_fillers

# Target netlist
# The changed registers' cones are copied from the patched netlist into a trial copy of the
# database, which is written out and taken back. Every other cell of the target is the start's own,
# so the router keeps them and brings in only the logic of the cones that no start net has already.
set new_netlist [read_gate_netlist $::env(NEW_NETLIST)]
set points [read_eco_points $::env(ECO_POINTS)]
source $::env(ECO_HOOKS)
open_eco_trial
graft_changes $new_netlist $points scan_en
puts "cones copied into the trial: $graft::count cells and nets"
write_verilog $build_dir/eco_target.v
undo_eco_trial

# Logic
global_route -start_incremental
puts "clock tree cells held: [hold_clock_tree 1]"
take_eco_netlist $build_dir/eco_target.v
report_cell_changes $start "after the netlist"
eliminate_dead_logic
hold_clock_tree 0
report_cell_changes $start "after the sweep"
set port_nets [keep_port_buffers $start]

# New flops on clock leaves and chains
set new_flops {}
foreach point $points {
    lassign $point kind name
    if {$kind eq "new"} { lappend new_flops [$block findInst $name] }
}
set joined_nets [join_new_flops $new_flops]
check_scan_chains "after the ECO"

# Placement of the new cells
set locked [lock_unchanged $start]
detailed_placement
unlock $locked
check_placement -verbose
report_cell_changes $start "placed"

# Changed nets
# The router took the wires off the nets whose pins it changed. Those that the new flops joined
# lose theirs here, and global routing then finds a way for every net without wires.
foreach net [concat $joined_nets $port_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
route_changed_nets M2 M6

# Repair of the changed paths
# Timed with extracted wires, so only the paths that the change made late or early get repaired.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "after the change, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set eco_ends [get_pins -hierarchical {u_cull.g_lane*.pass_s3*/D u_regs.read_data*/D u_cull.conservative*/D u_regs.*conservative*/D}]
report_checks -path_delay max -to $eco_ends -format end -group_path_count 10
report_checks -path_delay min -to $eco_ends -format end -group_path_count 10
repair_changed_paths $start M2 M6

# Fill and checks
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies
set wiring [check_wiring]
if {$wiring} { stop_flow "$wiring wiring faults" }
check_frozen_parts $start_frozen
check_scan_chains "final"

# The specification allows 250 cells added or moved in a slice.
check_eco_limit $start 250

# Final database, netlist and parasitics
# Both are written ahead of extraction, which would drop the router's patches from the database.
save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
check_constraints
source flow/common/report.tcl
report_stage final
report_clock_skew -digits 1
puts "== final: ECO A paths"
report_checks -path_delay max -to $eco_ends -format end -group_path_count 10
report_checks -path_delay min -to $eco_ends -format end -group_path_count 10
