# scu_top global route: overflow and the load of the spine corridor
source flow/scu_top/setup.tcl
read_platform $vts
read_slice_views
load_stage placed

global_route -verbose -allow_congestion -congestion_report_file $build_dir/congestion.rpt \
    -guide_file $build_dir/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
source flow/scu_top/corridor.tcl
save_stage groute
