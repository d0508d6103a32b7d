# scu_top clock trees: geo_clk balanced against the slices' insertion delay, then repair at SS and FF
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
source flow/scu_top/zones.tcl
source flow/scu_top/port_clocks.tcl
read_corners $vts {SS FF}
load_stage placed
clock_wire_rc

# Trees
# Each slice's clock pin is a sink that carries the insertion delay of its timing view (about
# 280 ps at SS), so it must be reached that much earlier than the top's own flops for the slices'
# registers to land level with them. fab_clk gets a small tree of its own for the bridge.
# The tree is built without looking at the data paths. Left to spend skew on timing, it clocked
# the west zone about 80 ps ahead of the east zone, and the port registers on both edges must sit
# within 45 ps of their mean arrival. With the midpoint registers in the column gap and the
# builder's own clusters, one branch reached them by way of the east zone, 140 ps after the west
# zone. Clusters of at most 20 sinks within 40 um and a buffer at least every 60 um brought the
# west zone, the midpoint and the east zone within 5 ps of each other on two placements, where
# clusters limited by their span alone did so on one and missed by 120 ps on the other.
clock_tree_synthesis -max_skew 20 -apply_ndr half -no_timing -sink_clustering_max_diameter 40 \
    -sink_clustering_size 20 -distance_between_buffers 60
repair_clock_tree -no_timing -max_skew 20 -rounds 4
set_propagated_clock [all_clocks]
build_slice_clock_branch $::env(SLICE_VIEWS)/scu_slice_ss.lib clknet_0_geo_clk BUFx12f_ASAP7_75t_R BUFx2_ASAP7_75t_R

# Constraints behind the tree
set ::clock_tree_built 1
read_block_sdc
set_propagated_clock [all_clocks]
clock_wire_rc
estimate_parasitics -placement
level_port_clocks BUFx6f_ASAP7_75t_R 15
read_block_sdc
set_propagated_clock [all_clocks]
clock_wire_rc
adopt_zone_cells
detailed_placement
estimate_parasitics -placement
report_slice_clocks

# Setup and hold repair
# Hold gets 5 ps on top of its uncertainty for the change from estimated to extracted wires.
puts "before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
source $::env(PNR_HOOKS)
before_setup_repair
repair_timing -setup
repair_timing -hold -hold_margin 5
adopt_zone_cells
detailed_placement
check_placement -verbose
check_macros {R0 MX}

# Clock tree timing, SS and FF
estimate_parasitics -placement
check_constraints
source flow/common/report.tcl
report_stage cts
report_slice_clocks
save_stage cts
