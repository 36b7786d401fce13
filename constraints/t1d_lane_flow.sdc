create_clock -name clk_core -period 7.407 [get_ports clk_core]
source [file join [file dirname [info script]] margins.sdc]

# Layout works in functional mode with scan_en left free, so that the
# scan paths get their hold repair beside the functional ones.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] t1d_lane_srams.sdc]
source [file join [file dirname [info script]] t1d_lane_ports.sdc]
