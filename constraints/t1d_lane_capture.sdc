create_clock -name clk_core -period 40.0 [get_ports clk_core]
source [file join [file dirname [info script]] margins.sdc]

# scan capture: clock gates open and the reset taken straight from its port
set_case_analysis 1 [get_ports test_mode]
# scan_en has no case here. The tester switches it between shift and capture
# at the shift period, and it is timed into every scan enable with the budget
# of the other scan inputs.

source [file join [file dirname [info script]] t1d_lane_srams.sdc]
source [file join [file dirname [info script]] t1d_lane_ports.sdc]
