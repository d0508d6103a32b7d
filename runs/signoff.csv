name,figure,value
scu_slice,bench_rep_per_cycle,1.987
scu_slice,bench_tris_per_cycle,2
scu_slice,bench_vis_latency_cycles,11
scu_slice,cell_area_um2,3692.87
scu_slice,core_area_um2,10420.3
scu_slice,die_area_um2,10420.3
scu_slice,excepted_endpoints,0
scu_slice,exceptions,2
scu_slice,hold_slack_ns,0.011914
scu_slice,period_ns,0.909
scu_slice,power_mw,17.0914
scu_slice,setup_slack_ns,0.017715
scu_slice,synth_cells,23269
scu_slice,timed_endpoints,11628
scu_slice,wire_length_um,159671
scu_slice_fast,bench_rep_per_cycle,1.987
scu_slice_fast,bench_tris_per_cycle,2
scu_slice_fast,bench_vis_latency_cycles,11
scu_slice_fast,bench_withheld_tris_per_cycle,1.896
scu_slice_fast,bench_withheld_tris_per_cycle_end_of_batch_release,1.397
scu_slice_fast,cell_area_um2,3799.45
scu_slice_fast,core_area_um2,10420.3
scu_slice_fast,die_area_um2,10420.3
scu_slice_fast,excepted_endpoints,0
scu_slice_fast,exceptions,2
scu_slice_fast,hold_slack_ns,0.00916
scu_slice_fast,period_ns,0.833
scu_slice_fast,power_mw,18.2266
scu_slice_fast,setup_slack_ns,0.023208
scu_slice_fast,synth_cells,23971
scu_slice_fast,timed_endpoints,11644
scu_slice_fast,wire_length_um,161552
scu_slice_revb,bench_rep_per_cycle,1.987
scu_slice_revb,bench_tris_per_cycle,2
scu_slice_revb,bench_vis_latency_cycles,11
scu_slice_revb,bench_withheld_tris_per_cycle,1.896
scu_slice_revb,bench_withheld_tris_per_cycle_end_of_batch_release,1.397
scu_slice_revb,cell_area_um2,3698.49
scu_slice_revb,core_area_um2,10420.3
scu_slice_revb,die_area_um2,10420.3
scu_slice_revb,eco_cells_added_or_moved,101
scu_slice_revb,excepted_endpoints,0
scu_slice_revb,exceptions,2
scu_slice_revb,hold_slack_ns,0.009246
scu_slice_revb,period_ns,0.909
scu_slice_revb,power_mw,17.096
scu_slice_revb,setup_slack_ns,0.017714
scu_slice_revb,synth_cells,23078
scu_slice_revb,timed_endpoints,11644
scu_slice_revb,wire_length_um,160825
scu_slice_revc,bench_empty_beats,102
scu_slice_revc,bench_rep_per_cycle,1.987
scu_slice_revc,bench_tris_per_cycle,2
scu_slice_revc,bench_vis_latency_cycles,11
scu_slice_revc,bench_withheld_tris_per_cycle,1.896
scu_slice_revc,bench_withheld_tris_per_cycle_end_of_batch_release,1.397
scu_slice_revc,cell_area_um2,3837.65
scu_slice_revc,core_area_um2,10420.3
scu_slice_revc,die_area_um2,10420.3
scu_slice_revc,excepted_endpoints,0
scu_slice_revc,exceptions,2
scu_slice_revc,hold_slack_ns,0.006412
scu_slice_revc,period_ns,0.833
scu_slice_revc,power_mw,18.2293
scu_slice_revc,setup_slack_ns,0.023208
scu_slice_revc,synth_cells,23631
scu_slice_revc,timed_endpoints,11644
scu_slice_revc,wire_length_um,162393
scu_slice_spares,bench_rep_per_cycle,1.987
scu_slice_spares,bench_tris_per_cycle,2
scu_slice_spares,bench_vis_latency_cycles,11
scu_slice_spares,bench_withheld_tris_per_cycle,1.896
scu_slice_spares,bench_withheld_tris_per_cycle_end_of_batch_release,1.397
scu_slice_spares,cell_area_um2,3837.65
scu_slice_spares,core_area_um2,10420.3
scu_slice_spares,die_area_um2,10420.3
scu_slice_spares,excepted_endpoints,0
scu_slice_spares,exceptions,2
scu_slice_spares,hold_slack_ns,0.009165
scu_slice_spares,period_ns,0.833
scu_slice_spares,power_mw,18.2273
scu_slice_spares,setup_slack_ns,0.023207
scu_slice_spares,synth_cells,23971
scu_slice_spares,timed_endpoints,11644
scu_slice_spares,wire_length_um,161835
scu_top,bench_rep_per_cycle,1.987
scu_top,bench_tris_per_cycle,2
scu_top,bench_vis_latency_cycles,11
scu_top,cell_area_um2,3597.22
scu_top,core_area_um2,108269
scu_top,die_area_um2,108703
scu_top,excepted_endpoints,472
scu_top,exceptions,10
scu_top,hold_slack_ns,0.003494
scu_top,max_delays_ns,0.909
scu_top,period_ns,0.909
scu_top,power_mw,152.363
scu_top,setup_slack_ns,0.02114
scu_top,synth_cells,15893
scu_top,timed_endpoints,22050
scu_top,wire_length_um,350089
scu_top_fast,bench_rep_per_cycle,1.987
scu_top_fast,bench_tris_per_cycle,2
scu_top_fast,bench_vis_latency_cycles,11
scu_top_fast,bench_withheld_tris_per_cycle,1.896
scu_top_fast,bench_withheld_tris_per_cycle_end_of_batch_release,1.397
scu_top_fast,cell_area_um2,3584.41
scu_top_fast,core_area_um2,108269
scu_top_fast,die_area_um2,108703
scu_top_fast,excepted_endpoints,472
scu_top_fast,exceptions,10
scu_top_fast,hold_slack_ns,0.002648
scu_top_fast,max_delays_ns,0.833
scu_top_fast,period_ns,0.833
scu_top_fast,power_mw,163.104
scu_top_fast,setup_slack_ns,0.010344
scu_top_fast,synth_cells,15878
scu_top_fast,timed_endpoints,21978
scu_top_fast,wire_length_um,352452
scu_top_revb,bench_rep_per_cycle,1.987
scu_top_revb,bench_tris_per_cycle,2
scu_top_revb,bench_vis_latency_cycles,11
scu_top_revb,bench_withheld_tris_per_cycle,1.896
scu_top_revb,bench_withheld_tris_per_cycle_end_of_batch_release,1.397
scu_top_revb,cell_area_um2,3584.3
scu_top_revb,core_area_um2,108269
scu_top_revb,die_area_um2,108703
scu_top_revb,eco_cells_added_or_moved,6
scu_top_revb,excepted_endpoints,472
scu_top_revb,exceptions,10
scu_top_revb,hold_slack_ns,0.003494
scu_top_revb,max_delays_ns,0.909
scu_top_revb,period_ns,0.909
scu_top_revb,power_mw,152.369
scu_top_revb,setup_slack_ns,0.019274
scu_top_revb,synth_cells,15920
scu_top_revb,timed_endpoints,21978
scu_top_revb,wire_length_um,349386
scu_top_revd,bench_rep_per_cycle,1.987
scu_top_revd,bench_tris_per_cycle,2
scu_top_revd,bench_vis_latency_cycles,11
scu_top_revd,bench_withheld_tris_per_cycle,1.896
scu_top_revd,bench_withheld_tris_per_cycle_end_of_batch_release,1.397
scu_top_revd,cell_area_um2,3589.19
scu_top_revd,core_area_um2,108269
scu_top_revd,die_area_um2,108703
scu_top_revd,eco_cells_added_or_moved,39
scu_top_revd,excepted_endpoints,476
scu_top_revd,exceptions,10
scu_top_revd,hold_slack_ns,0.003494
scu_top_revd,max_delays_ns,0.909
scu_top_revd,period_ns,0.909
scu_top_revd,power_mw,152.373
scu_top_revd,setup_slack_ns,0.019228
scu_top_revd,synth_cells,15791
scu_top_revd,timed_endpoints,21978
scu_top_revd,wire_length_um,351113
scu_top_reve,bench_empty_beats,102
scu_top_reve,bench_rep_per_cycle,1.987
scu_top_reve,bench_tris_per_cycle,2
scu_top_reve,bench_vis_latency_cycles,11
scu_top_reve,bench_withheld_tris_per_cycle,1.896
scu_top_reve,bench_withheld_tris_per_cycle_end_of_batch_release,1.397
scu_top_reve,cell_area_um2,3614.08
scu_top_reve,core_area_um2,108269
scu_top_reve,die_area_um2,108703
scu_top_reve,eco_cells_added_or_moved,47
scu_top_reve,excepted_endpoints,476
scu_top_reve,exceptions,10
scu_top_reve,hold_slack_ns,0.002647
scu_top_reve,max_delays_ns,0.833
scu_top_reve,period_ns,0.833
scu_top_reve,power_mw,163.131
scu_top_reve,setup_slack_ns,0.009687
scu_top_reve,synth_cells,15893
scu_top_reve,timed_endpoints,21978
scu_top_reve,wire_length_um,354401
scu_top_revf,bench_rep_per_cycle,1.987
scu_top_revf,bench_tris_per_cycle,2
scu_top_revf,bench_vis_latency_cycles,11
scu_top_revf,cell_area_um2,3601.9
scu_top_revf,core_area_um2,108269
scu_top_revf,die_area_um2,108703
scu_top_revf,eco_cells_added_or_moved,42
scu_top_revf,excepted_endpoints,476
scu_top_revf,exceptions,10
scu_top_revf,hold_slack_ns,0.003494
scu_top_revf,max_delays_ns,0.909
scu_top_revf,period_ns,0.909
scu_top_revf,power_mw,152.367
scu_top_revf,setup_slack_ns,0.02109
scu_top_revf,synth_cells,15958
scu_top_revf,timed_endpoints,22050
scu_top_revf,wire_length_um,351846
scu_top_spares,bench_rep_per_cycle,1.987
scu_top_spares,bench_tris_per_cycle,2
scu_top_spares,bench_vis_latency_cycles,11
scu_top_spares,bench_withheld_tris_per_cycle,1.896
scu_top_spares,bench_withheld_tris_per_cycle_end_of_batch_release,1.397
scu_top_spares,cell_area_um2,3609.37
scu_top_spares,core_area_um2,108269
scu_top_spares,die_area_um2,108703
scu_top_spares,excepted_endpoints,472
scu_top_spares,exceptions,10
scu_top_spares,hold_slack_ns,0.002648
scu_top_spares,max_delays_ns,0.833
scu_top_spares,period_ns,0.833
scu_top_spares,power_mw,17.2918
scu_top_spares,setup_slack_ns,0.010348
scu_top_spares,synth_cells,15878
scu_top_spares,timed_endpoints,21978
scu_top_spares,wire_length_um,352625
