name,figure,value
harq_lane,bench_llr_gsps,7.8649
harq_lane,cell_area_um2,5088.87
harq_lane,core_area_um2,9290.38
harq_lane,die_area_um2,9499.74
harq_lane,excepted_endpoints,3992
harq_lane,exceptions,8
harq_lane,hold_slack_ns,0.01019
harq_lane,max_delays_ns,11.9584
harq_lane,period_ns,0.941176
harq_lane,power_mw,16.05
harq_lane,setup_slack_ns,0.03303
harq_lane,synth_cells,25284
harq_lane,timed_endpoints,30300
harq_lane,wire_length_um,155841
