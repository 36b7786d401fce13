source constraints/t1d_array_func.sdc

# a setup margin no path can meet, to see the flat timing check fail
set_clock_uncertainty -setup 5.0 [get_clocks clk_core]
