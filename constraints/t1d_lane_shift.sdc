create_clock -name clk_core -period 40.0 [get_ports clk_core]
source [file join [file dirname [info script]] margins.sdc]

# scan shift: every scan flop takes its neighbour
set_case_analysis 1 [get_ports scan_en]
# scan shift: clock gates open and the reset taken straight from its port
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] t1d_lane_srams.sdc]
source [file join [file dirname [info script]] t1d_lane_ports.sdc]
