create_clock -name clk_core -period 7.407 [get_ports clk_core]
create_clock -name clk_ahb -period 10.0 [get_ports clk_ahb]
source [file join [file dirname [info script]] margins.sdc]
source [file join [file dirname [info script]] t1d_array_crossings.sdc]

# Layout works in functional mode with scan_en left free, so that the
# scan paths get their hold repair beside the functional ones.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] t1d_array_ports.sdc]

# Flat timing across the hierarchy clocks the ports by the mean arrival of
# every register, the lanes' included, which the array's own registers lead
# by up to 0.15 ns at the fast corner (record "Array: clock balance between
# the top and the lanes"). Layout therefore repairs the hold of the clk_core
# outputs against a requirement 0.15 ns later than the ports' budget;
# sign-off's modes keep the budget.
set core_outputs [get_ports [concat cs_tready coef_data* coef_tag* coef_last coef_valid $core_scan_out]]
set_output_delay {*}$core_outside -min -0.15 $core_outputs

# scan_en switches only in test, where the capture mode times it at the
# shift period. Here it also has the scan budget on clk_ahb, so that each
# domain's scan enables are timed against their own clock. Its setup from
# clk_core into the AHB registers is a false path, because the crossings'
# bound would count the budget from the core tree's mean arrival and leave
# out the AHB tree's latency. Hold between the clocks is already false.
set_input_delay {*}$ahb_outside -max 3.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb_outside -min 0.1 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ahb]
