source flow/load.tcl
read_db $results/2_floorplan.odb
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(ROUTING)
set_dont_use $::env(LAYOUT_DONT_USE)

# a first placement by wire length gives the scan order
global_placement -density $::env(PLACE_DENSITY) -skip_io
source flow/scan_stitch.tcl

# A buffer at every port that switches. The flow holds test_mode by case
# analysis, which buffer_ports skips, so it gets its buffer by hand.
buffer_ports
set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$test_mode getName]] -buffer_name test_mode_buffer -net_name test_mode_buffered

# then by timing, with the chains in
global_placement -density $::env(PLACE_DENSITY) -timing_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
source flow/report.tcl
source flow/checks.tcl
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
