name,figure,value
harq_lane,bench_llr_gsps,7.8649
harq_lane,cell_area_um2,5165.07
harq_lane,core_area_um2,8848.78
harq_lane,die_area_um2,9053.13
harq_lane,excepted_endpoints,3988
harq_lane,exceptions,8
harq_lane,hold_slack_ns,0.015298
harq_lane,max_delays_ns,11.9584
harq_lane,period_ns,0.941176
harq_lane,power_mw,16.0342
harq_lane,setup_slack_ns,0.039074
harq_lane,synth_cells,25492
harq_lane,timed_endpoints,30316
harq_lane,wire_length_um,153860
harq_top,bench_aligned_llr_low_cycles,0
harq_top,bench_aligned_llr_low_cycles_after_beyond,0
harq_top,bench_aligned_llr_low_cycles_after_codebook,0
harq_top,bench_aligned_llr_low_cycles_after_fetch_regrant,0
harq_top,bench_aligned_llr_low_cycles_after_one_page,0
harq_top,bench_aligned_llr_low_cycles_after_workload,0
harq_top,bench_llr_gsps,7.8686
harq_top,bench_retry_sweep_drain_cycles,1589
harq_top,bench_retry_sweep_spills,20
harq_top,cell_area_um2,8352.5
harq_top,core_area_um2,163006
harq_top,die_area_um2,164791
harq_top,excepted_endpoints,1032
harq_top,exceptions,14
harq_top,hold_slack_ns,-0.211136
harq_top,max_delays_ns,30.067
harq_top,period_ns,0.941176
harq_top,power_mw,321.933
harq_top,setup_slack_ns,0.018114
harq_top,synth_cells,33685
harq_top,timed_endpoints,46386
harq_top,wire_length_um,1.27834e+06
harq_top_eco,bench_aligned_llr_low_cycles,0
harq_top_eco,bench_llr_gsps,7.8686
harq_top_eco,cell_area_um2,8652.34
harq_top_eco,core_area_um2,163006
harq_top_eco,die_area_um2,164791
harq_top_eco,excepted_endpoints,1028
harq_top_eco,exceptions,13
harq_top_eco,hold_slack_ns,-0.19682
harq_top_eco,max_delays_ns,23.9714
harq_top_eco,period_ns,0.941176
harq_top_eco,power_mw,322.931
harq_top_eco,setup_slack_ns,-0.051303
harq_top_eco,synth_cells,35713
harq_top_eco,timed_endpoints,46108
harq_top_eco,wire_length_um,1.329e+06
