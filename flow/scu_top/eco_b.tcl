# scu_top ECO B on revision A's routed database, with the ECO slice's views: the new bank release
# from the patched netlist, and only changed nets rerouted
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
source flow/scu_top/zones.tcl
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
report_tns -max -digits 1
report_worst_slack -min -digits 1
remove_fillers

# Target netlist, as in the slice
set new_netlist [read_gate_netlist $::env(NEW_NETLIST)]
set points [read_eco_points $::env(ECO_POINTS)]
source $::env(ECO_HOOKS)
open_eco_trial
graft_changes $new_netlist $points scan_en
puts "cones copied into the trial: $graft::count cells and nets"
write_verilog $build_dir/eco_target.v
undo_eco_trial

# Logic
source $::env(PNR_HOOKS)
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

# Placement of the new cells, in the regions where they stand
set locked [lock_unchanged $start]
adopt_zone_cells
detailed_placement
unlock $locked
check_placement -verbose
report_cell_changes $start "placed"

# Changed nets
foreach net [concat $joined_nets $port_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
route_changed_nets M2 M7

# Repair of the changed paths
# The router's cures of nets that neighbours may disturb stay off, as in the top's routing.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "after the change, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set eco_ends [get_pins -hierarchical {u_batch_ctrl.*/D u_front.*/D u_top_regs.*/D u_reg_bridge.ack_rdata*/D}]
report_checks -path_delay max -to $eco_ends -format end -group_path_count 10
report_checks -path_delay min -to $eco_ends -format end -group_path_count 10
before_setup_repair
before_route_repair
repair_changed_paths $start M2 M7 {adopt_zone_cells; detailed_placement}

# Fill and checks
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies
set wiring [check_wiring]
if {$wiring} { stop_flow "$wiring wiring faults" }
check_frozen_parts $start_frozen
check_scan_chains "final"

# The specification allows 150 cells added or moved at the top.
check_eco_limit $start 150

# Power straps
# The platform gives the M8 and M9 straps no resistance, so they take the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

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
report_slice_clocks
puts "== final: w_ready register"
report_checks -path_delay max -to [get_pins -of_objects [get_cells {u_batch_ctrl.w_ready*}] -filter "name == D"] \
    -format end -digits 1
puts "== final: ECO B paths"
report_checks -path_delay max -to $eco_ends -format end -group_path_count 10
report_checks -path_delay min -to $eco_ends -format end -group_path_count 10
