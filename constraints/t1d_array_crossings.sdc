# clk_core and clk_ahb are asynchronous. Every path between them goes through a
# synchronizer or is held steady behind one, so it is bounded to one core period
# instead of being timed, and has no hold check.
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
