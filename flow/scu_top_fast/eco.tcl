# scu_top, 1.20 GHz grade: timing ECO as the top's, with the east zone's clock branch levelled on extracted wires
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
source flow/scu_top/zones.tcl
source flow/scu_top/margins.tcl
source flow/scu_top/port_clocks.tcl
read_corners $vts {SS FF}
load_built_stage routed
keep_eco_margin
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted timing
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "routed, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end

# Repair
# The fill comes out so that new and resized cells find room. Every cell that the repair leaves as
# it was is locked while they are legalized, so only the new and resized cells move.
remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $::env(PNR_HOOKS)
before_setup_repair
before_route_repair
global_route -start_incremental

# East zone clock branch
# The branch was levelled on estimated wires. Routed, its trunk came out faster than the estimate
# and clocked the east zone's port registers 60 ps ahead of the reference register (run 25), which
# the credit input paid at setup. Delay buffers in front of its root bring the zone back to the
# mean of the west zone's port registers.
set east_group [$block findGroup zone_east]
set west_ports {}
set east_ports {}
foreach name [port_registers] {
    if {[string match u_ahb_slave.* $name]} continue
    if {[[$block findInst $name] getGroup] eq $east_group} { lappend east_ports $name } else { lappend west_ports $name }
}
proc mean_arrival {names} {
    expr {[::tcl::mathop::+ {*}[lmap name $names { clock_arrival $name }]] / double([llength $names])}
}
set west_mean [mean_arrival $west_ports]
set east_before [mean_arrival $east_ports]
for {set round 0} {$round < 20} {incr round} {
    if {$west_mean - [mean_arrival $east_ports] < 8.0} break
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [sta::find_pin east_clock_root/A]] \
        -buffer_name east_clock_eco_delay -net_name east_clock_eco
}
puts [format "east clock branch: port registers %.1f ps, then %.1f ps, against west %.1f ps, %d delay buffers" \
    $east_before [mean_arrival $east_ports] $west_mean $round]
# As on global routes, the repair keeps margin for the flat reading of the port paths.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 3

# The hold buffers on the credit input took the setup repair's last picoseconds back (run 27:
# -2.9 ps on credits[3], -4.4 ps on scan_out[14]), so setup is repaired once more without the margin
# that hold needs at FF.
repair_timing -setup -setup_margin 5
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
adopt_zone_cells
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# Detailed route of the changed nets
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "router markers: $markers"

# Fill
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies
set wiring [check_wiring]
if {$wiring} { stop_flow "$wiring wiring faults" }
if {$markers} { stop_flow "$markers router markers left" }

# Timing after the ECO
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "after the ECO, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
save_stage eco
