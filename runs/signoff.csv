name,figure,value
t1d_array,bench_block_budget_pct,96.31
t1d_array,bench_stream_end_ns,243068
t1d_array,bench_stream_mbit_s,431.5
t1d_array,bench_stream_start_ns,148.1
t1d_array,cell_area_um2,92079
t1d_array,core_area_um2,7.67998e+06
t1d_array,die_area_um2,7.97549e+06
t1d_array,excepted_endpoints,2608
t1d_array,exceptions,13
t1d_array,hold_slack_ns,0.138842
t1d_array,max_delays_ns,7.407
t1d_array,period_ns,7.407
t1d_array,power_mw,245.787
t1d_array,setup_slack_ns,0.691169
t1d_array,synth_cells,3118
t1d_array,timed_endpoints,10020
t1d_array,wire_length_um,581510
t1d_lane,bench_block_budget_pct,96.27
t1d_lane,bench_cycles,122109
t1d_lane,bench_lane_share_pct,185.5
t1d_lane,bench_stream_budget_pct,85.65
t1d_lane,bench_stream_end_ns,904084
t1d_lane,bench_stream_mbit_s,116
t1d_lane,bench_stream_start_ns,118.5
t1d_lane,cell_area_um2,793624
t1d_lane,core_area_um2,1.65743e+06
t1d_lane,die_area_um2,1.68482e+06
t1d_lane,excepted_endpoints,16820
t1d_lane,exceptions,11
t1d_lane,hold_slack_ns,0.108295
t1d_lane,max_delays_ns,7.407
t1d_lane,multicycles,0
t1d_lane,period_ns,7.407
t1d_lane,power_mw,58.7355
t1d_lane,setup_slack_ns,0.139728
t1d_lane,synth_cells,42944
t1d_lane,timed_endpoints,64452
t1d_lane,wire_length_um,2.84634e+06
