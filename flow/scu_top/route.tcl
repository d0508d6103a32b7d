# scu_top routing: global route and repair, antennas, detailed route on M2-M7, fill
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
source flow/scu_top/zones.tcl
read_corners $vts {SS FF}
load_built_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# About 65 gcell edges at the front of the third column stay one track short after every
# placement that we tried, so the global route may end with that overflow. The detailed router
# must then clear it, and the stage fails on any marker that it leaves.
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
puts "global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
source $::env(PNR_HOOKS)
before_setup_repair
before_route_repair
before_route_setup_repair
global_route -start_incremental
repair_design
# Setup repair aims 10 ps past the goal: the last route that aimed at 0 ended 1.4 ps short at
# sign-off, on the credit input.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
adopt_zone_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 1 -format end

# Detailed routing starts only with setup and hold all but met.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < -15e-12 || $hold_slack < -5e-12} { stop_flow "timing too far off for detailed routing" }

# Antennas
# The platform's technology LEF states no antenna rules and ships no diode, so this only confirms that.
set antennas [check_antennas]
if {$antennas} { stop_flow "$antennas antenna violations on global routes" }

# Detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "router markers: $markers"

# Fill
# Every Vt has its own implant layer, so each gap gets the filler of its neighbours' Vt.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies
set wiring [check_wiring]
if {$wiring} { stop_flow "$wiring wiring faults" }
if {$markers} { stop_flow "$markers router markers left" }

# The database is written before extraction, which would drop the router's patches.
save_stage routed
