name,figure,value
marfik_cpi,bench_lanes,4
marfik_cpi,bench_live_update_cycles,24
marfik_cpi,bench_pass_cycles,504
marfik_cpi,cell_area_um2,1.32679e+06
marfik_cpi,core_area_um2,2.72265e+06
marfik_cpi,die_area_um2,2.78178e+06
marfik_cpi,excepted_endpoints,330
marfik_cpi,exceptions,17
marfik_cpi,hold_slack_ns,0.028704
marfik_cpi,max_delays_ns,67.142
marfik_cpi,pass_lane_cycles,2016
marfik_cpi,period_ns,7.142
marfik_cpi,power_mw,101.121
marfik_cpi,setup_slack_ns,0.349151
marfik_cpi,synth_cells,154842
marfik_cpi,timed_endpoints,41960
marfik_cpi,wire_length_um,3.86022e+06
