name,figure,value
scu_slice,bench_rep_per_cycle,1.987
scu_slice,bench_tris_per_cycle,2
scu_slice,bench_vis_latency_cycles,11
scu_slice,cell_area_um2,3747.16
scu_slice,core_area_um2,10410.1
scu_slice,die_area_um2,10410.1
scu_slice,excepted_endpoints,0
scu_slice,exceptions,2
scu_slice,hold_slack_ns,0.011534
scu_slice,period_ns,0.909
scu_slice,power_mw,17.2976
scu_slice,setup_slack_ns,0.01873
scu_slice,synth_cells,23061
scu_slice,timed_endpoints,11828
scu_slice,wire_length_um,159828
