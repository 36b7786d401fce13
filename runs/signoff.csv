name,figure,value
t1d_lane,bench_block_budget_pct,89.32
t1d_lane,bench_stream_end_ns,252238
t1d_lane,bench_stream_mbit_s,415.8
t1d_lane,bench_stream_start_ns,148.1
t1d_lane,cell_area_um2,747741
t1d_lane,core_area_um2,1.65276e+06
t1d_lane,die_area_um2,1.68008e+06
t1d_lane,excepted_endpoints,8332
t1d_lane,exceptions,10
t1d_lane,hold_slack_ns,0.079479
t1d_lane,max_delays_ns,7.407
t1d_lane,period_ns,7.407
t1d_lane,power_mw,48.9485
t1d_lane,setup_slack_ns,0.106164
t1d_lane,synth_cells,41627
t1d_lane,timed_endpoints,43682
t1d_lane,wire_length_um,2.80053e+06
