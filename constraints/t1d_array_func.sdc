create_clock -name clk_core -period 7.407 [get_ports clk_core]
create_clock -name clk_ahb -period 10.0 [get_ports clk_ahb]
source [file join [file dirname [info script]] margins.sdc]
source [file join [file dirname [info script]] t1d_array_crossings.sdc]

# functional mode: no scan shift
set_case_analysis 0 [get_ports scan_en]
# functional mode: clock gates and reset synchronizers in normal use
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] t1d_array_ports.sdc]
