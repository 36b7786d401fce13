create_clock -name clk_core -period 40.0 [get_ports clk_core]
# The tester pulses clk_ahb half a period after clk_core in capture. Paths
# between the domains are timed with that offset, and none of them races.
create_clock -name clk_ahb -period 40.0 -waveform {20.0 40.0} [get_ports clk_ahb]
source [file join [file dirname [info script]] margins.sdc]

# scan capture: clock gates open and the resets taken straight from their ports
set_case_analysis 1 [get_ports test_mode]
# scan_en has no case here. The tester switches it between shift and capture
# at the shift period, and it is timed into every scan enable with the budget
# of the other scan inputs.

source [file join [file dirname [info script]] t1d_array_ports.sdc]
