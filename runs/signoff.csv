name,figure,value
t1d_array,bench_block_budget_pct,97.58
t1d_array,bench_stream_end_ns,233817
t1d_array,bench_stream_mbit_s,448.6
t1d_array,bench_stream_start_ns,148.1
t1d_array,cell_area_um2,93075.1
t1d_array,core_area_um2,7.67998e+06
t1d_array,die_area_um2,7.97549e+06
t1d_array,excepted_endpoints,2604
t1d_array,exceptions,13
t1d_array,hold_slack_ns,0.145913
t1d_array,max_delays_ns,7.407
t1d_array,period_ns,7.407
t1d_array,power_mw,275
t1d_array,setup_slack_ns,0.80208
t1d_array,synth_cells,3112
t1d_array,timed_endpoints,10018
t1d_array,wire_length_um,588067
t1d_lane,bench_block_budget_pct,97.54
t1d_lane,bench_cycles,116520
t1d_lane,bench_lane_share_pct,194.4
t1d_lane,bench_stream_budget_pct,81.74
t1d_lane,bench_stream_end_ns,862686
t1d_lane,bench_stream_mbit_s,121.5
t1d_lane,bench_stream_start_ns,118.5
t1d_lane,cell_area_um2,805514
t1d_lane,core_area_um2,1.65743e+06
t1d_lane,die_area_um2,1.68482e+06
t1d_lane,excepted_endpoints,16788
t1d_lane,exceptions,11
t1d_lane,hold_slack_ns,0.11831
t1d_lane,max_delays_ns,7.407
t1d_lane,multicycles,0
t1d_lane,period_ns,7.407
t1d_lane,power_mw,66.192
t1d_lane,setup_slack_ns,0.127512
t1d_lane,synth_cells,42950
t1d_lane,timed_endpoints,64302
t1d_lane,wire_length_um,2.93896e+06
