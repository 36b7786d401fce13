create_clock -name clk_core -period 7.407 [get_ports clk_core]
source [file join [file dirname [info script]] margins.sdc]

# memory BIST: no scan shift
set_case_analysis 0 [get_ports scan_en]
# memory BIST: clock gates and reset synchronizer in normal use
set_case_analysis 0 [get_ports test_mode]
# memory BIST: the SRAMs' BIST ports are in use
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set_case_analysis 1 [get_pins -of_objects $srams -filter "name =~ *_BIST_EN"]

source [file join [file dirname [info script]] t1d_lane_ports.sdc]
