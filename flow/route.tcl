source flow/load.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/port_budgets.tcl
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(ROUTING)
set_dont_use $::env(LAYOUT_DONT_USE)

if {$::env(PORT_DIODES)} {
    source flow/port_diodes.tcl
}

# Metal2 and Metal3 crowd first; the lower adjustments leave the router room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
foreach layer [lrange $::env(ROUTING_UPPER) 0 end] {
    set_global_routing_layer_adjustment $layer 0.15
}
global_route -congestion_report_file $results/5_route_congestion.rpt
estimate_parasitics -global_routing
port_budgets slow
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_last_gasp
port_budgets fast
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement

# filler cells go in before detailed routing, where they route clean
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $results/5_route_drc.rpt -verbose 1

check_antennas -report_file $results/5_route_antenna.rpt

# the database and the DEF are written before extraction, which drops the router's patches
write_db $results/5_route.odb
write_def $results/5_route.def
write_verilog $results/5_route.v
source flow/extract.tcl
foreach corner {slow fast} file [extract_corners $results/5_route {slow fast}] {
    read_spef -corner $corner $file
}
read_sdc $::env(SDC)
source flow/report.tcl
source flow/clock_report.tcl
write_clock_report $results/5_route_clock.txt
