# scu_slice, 1.20 GHz grade: timing ECO on the routed database, timed with extracted wires
source flow/scu_slice/setup.tcl
read_corners $vts {SS FF}
load_built_stage routed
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
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# Detailed route of the changed nets
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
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
