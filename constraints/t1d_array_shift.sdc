create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]
source [file join [file dirname [info script]] margins.sdc]
source [file join [file dirname [info script]] t1d_array_crossings.sdc]

# scan shift: every scan flop takes its neighbour
set_case_analysis 1 [get_ports scan_en]
# scan shift: clock gates open and the resets taken straight from their ports
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] t1d_array_ports.sdc]
