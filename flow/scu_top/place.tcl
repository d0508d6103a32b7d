# scu_top placement: a first spread, scan stitching of the top's own flops, then timing-driven placement
source flow/scu_top/setup.tcl
read_platform $vts
read_slice_views
load_stage floorplan

source flow/scu_top/regions.tcl

# First spread for the scan order
global_placement -density 0.65

# Scan chains
# Chains 0 to 15 run through the slices as the RTL joins them. The top's own geo_clk flops fill
# chains 16 to 18 and its fab_clk flops chain 19.
stitch_scan_chains {{geo_clk 16 3} {fab_clk 19 1}} $build_dir/scan_chains.txt

# Port buffers
buffer_ports -inputs -outputs
adopt_zone_cells

# Timing-driven placement
# The placer may not buffer or size here, because its new cells would join no region.
global_placement -timing_driven -skip_initial_place -density 0.65 -keep_resize_below_overflow 0

source flow/scu_top/reset_tree.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design
adopt_zone_cells
detailed_placement

# Setup repair
# Sizing and buffering only in RVT and LVT, so the SLVT share stays as synthesis left it.
estimate_parasitics -placement
puts "before setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
# The reset paths into the east zone cannot meet from the west pin, so the repair is told to
# carry on with the paths that can.
source $::env(PNR_HOOKS)
before_setup_repair
repair_timing -setup
adopt_zone_cells
detailed_placement
check_placement -verbose
check_macros {R0 MX}

# Placed timing, SS with OCV and uncertainty
estimate_parasitics -placement
check_constraints
source flow/common/report.tcl
report_stage placed
save_stage placed
