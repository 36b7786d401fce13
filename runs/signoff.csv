name,figure,value
t1d_array,bench_block_budget_pct,96.31
t1d_array,bench_stream_end_ns,237076
t1d_array,bench_stream_mbit_s,442.4
t1d_array,bench_stream_start_ns,148.1
t1d_array,cell_area_um2,99040.8
t1d_array,core_area_um2,7.67998e+06
t1d_array,die_area_um2,7.97549e+06
t1d_array,excepted_endpoints,2604
t1d_array,exceptions,13
t1d_array,hold_slack_ns,0.150431
t1d_array,max_delays_ns,7.407
t1d_array,period_ns,7.407
t1d_array,power_mw,245.645
t1d_array,setup_slack_ns,0.279647
t1d_array,synth_cells,3169
t1d_array,timed_endpoints,10018
t1d_array,wire_length_um,618686
t1d_lane,bench_block_budget_pct,96.27
t1d_lane,bench_cycles,118595
t1d_lane,bench_lane_share_pct,191
t1d_lane,bench_stream_budget_pct,83.69
t1d_lane,bench_stream_end_ns,878055
t1d_lane,bench_stream_mbit_s,119.4
t1d_lane,bench_stream_start_ns,118.5
t1d_lane,cell_area_um2,795206
t1d_lane,core_area_um2,1.65743e+06
t1d_lane,die_area_um2,1.68482e+06
t1d_lane,excepted_endpoints,16820
t1d_lane,exceptions,11
t1d_lane,hold_slack_ns,0.115185
t1d_lane,max_delays_ns,7.407
t1d_lane,multicycles,0
t1d_lane,period_ns,7.407
t1d_lane,power_mw,58.9589
t1d_lane,setup_slack_ns,0.139509
t1d_lane,synth_cells,42566
t1d_lane,timed_endpoints,64477
t1d_lane,wire_length_um,2.88561e+06
