name,figure,value
t1d_array,bench_block_budget_pct,89.32
t1d_array,bench_stream_end_ns,252238
t1d_array,bench_stream_mbit_s,415.8
t1d_array,bench_stream_start_ns,148.1
t1d_array,cell_area_um2,92881
t1d_array,core_area_um2,7.67998e+06
t1d_array,die_area_um2,7.97549e+06
t1d_array,excepted_endpoints,2614
t1d_array,exceptions,15
t1d_array,hold_slack_ns,0.171203
t1d_array,max_delays_ns,7.407
t1d_array,period_ns,7.407
t1d_array,power_mw,245.768
t1d_array,setup_slack_ns,0.918911
t1d_array,synth_cells,3059
t1d_array,timed_endpoints,10040
t1d_array,wire_length_um,585129
t1d_lane,bench_block_budget_pct,89.11
t1d_lane,bench_cycles,125870
t1d_lane,bench_lane_share_pct,180
t1d_lane,bench_stream_budget_pct,89.06
t1d_lane,bench_stream_end_ns,931941
t1d_lane,bench_stream_mbit_s,112.5
t1d_lane,bench_stream_start_ns,118.5
t1d_lane,cell_area_um2,768313
t1d_lane,core_area_um2,1.65276e+06
t1d_lane,die_area_um2,1.68008e+06
t1d_lane,excepted_endpoints,16648
t1d_lane,exceptions,11
t1d_lane,hold_slack_ns,0.108915
t1d_lane,max_delays_ns,7.407
t1d_lane,period_ns,7.407
t1d_lane,power_mw,59.5
t1d_lane,setup_slack_ns,0.136328
t1d_lane,synth_cells,41627
t1d_lane,timed_endpoints,63933
t1d_lane,wire_length_um,2.76133e+06
