# scu_slice placement: a first spread, scan stitching, then timing-driven placement and repair
source flow/scu_slice/setup.tcl
read_platform $vts
load_stage floorplan

# First spread for the scan order
global_placement -density 0.60

# Scan chains
# Four chains of geo_clk flops, split by x into bands and ordered up one half of each band and down the other.
stitch_scan_chains {{geo_clk 0 4}} $build_dir/scan_chains.txt

# Port buffers
buffer_ports -inputs -outputs

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density 0.60

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair
# Sizing and buffering only in RVT and LVT, so the SLVT share stays as synthesis left it.
estimate_parasitics -placement
puts "before setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup
detailed_placement
check_placement -verbose
check_macros {R0 MY}

# Placed timing, SS with OCV and uncertainty
estimate_parasitics -placement
check_constraints
source flow/common/report.tcl
report_stage placed
save_stage placed
