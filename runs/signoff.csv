name,figure,value
rtm_lane,bench_desc_mps,562
rtm_lane,bench_traffic_end_ns,4920
rtm_lane,bench_traffic_start_ns,1720
rtm_lane,cell_area_um2,8807.24
rtm_lane,core_area_um2,14234.9
rtm_lane,die_area_um2,14494.4
rtm_lane,excepted_endpoints,1676
rtm_lane,exceptions,25
rtm_lane,hold_slack_ns,0.000311
rtm_lane,max_delays_ns,12.3334
rtm_lane,period_ns,0.888889
rtm_lane,power_mw,16.0016
rtm_lane,setup_slack_ns,0.031883
rtm_lane,synth_cells,41445
rtm_lane,timed_endpoints,91323
rtm_lane,wire_length_um,369986
sheriff_rtm,bench_desc_mps,562
sheriff_rtm,bench_traffic_end_ns,4920
sheriff_rtm,bench_traffic_start_ns,1720
sheriff_rtm,cell_area_um2,5707.38
sheriff_rtm,core_area_um2,221303
sheriff_rtm,die_area_um2,224042
sheriff_rtm,excepted_endpoints,612
sheriff_rtm,exceptions,19
sheriff_rtm,hold_slack_ns,0.007505
sheriff_rtm,max_delays_ns,11.3334
sheriff_rtm,period_ns,0.888889
sheriff_rtm,power_mw,139.081
sheriff_rtm,setup_slack_ns,0.006927
sheriff_rtm,synth_cells,19186
sheriff_rtm,timed_endpoints,70080
sheriff_rtm,wire_length_um,1.17472e+06
