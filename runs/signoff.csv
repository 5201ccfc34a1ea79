name,figure,value
marfik_cpi,bench_lanes,4
marfik_cpi,bench_live_update_cycles,24
marfik_cpi,bench_pass_cycles,504
marfik_cpi,cell_area_um2,1.32012e+06
marfik_cpi,core_area_um2,2.72265e+06
marfik_cpi,die_area_um2,2.78178e+06
marfik_cpi,excepted_endpoints,334
marfik_cpi,exceptions,17
marfik_cpi,hold_slack_ns,0.039958
marfik_cpi,max_delays_ns,67.142
marfik_cpi,pass_lane_cycles,2016
marfik_cpi,period_ns,7.142
marfik_cpi,power_mw,101.043
marfik_cpi,setup_slack_ns,0.478187
marfik_cpi,synth_cells,154075
marfik_cpi,timed_endpoints,41879
marfik_cpi,wire_length_um,3.78169e+06
