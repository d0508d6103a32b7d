# scu_slice routing: global route and repair, detailed route on M2-M6, fill
source flow/scu_slice/setup.tcl
read_corners $vts {SS FF}
load_built_stage cts
keep_eco_margin
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Without -allow_congestion the router stops on any overflow that it cannot clear.
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
source $::env(PNR_HOOKS)
before_route_setup_repair
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Detailed routing starts only with setup and hold all but met.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < -5e-12 || $hold_slack < -5e-12} { stop_flow "timing too far off for detailed routing" }

# Antennas
# The platform's technology LEF states no antenna rules and ships no diode, so this only confirms that.
set antennas [check_antennas]
if {$antennas} { stop_flow "$antennas antenna violations on global routes" }

# Detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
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
