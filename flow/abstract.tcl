# the lane's abstract and one corner's timing view, in a session of that corner alone
set level $::env(LEVEL)
set results $::env(RESULTS)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
foreach lib $::env(LIB_$corner) {
    read_liberty $lib
}
read_db $results/$::env(ABSTRACT_SOURCE).odb

# Without the port drivers, which would count into every arc of the view, and
# with the clock propagated, so that the arcs carry the latency from the clock
# pin to the registers that the top must balance.
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

# timing sees the extracted wires only once they are read back
if {$::env(ABSTRACT_SOURCE) in {5_route 6_final}} {
    source flow/extract.tcl
    file mkdir $results/views
    read_spef [extract_corners $results/views/$level $corner]
} else {
    estimate_parasitics -placement
}

file mkdir $results/views
write_timing_model -library_name ${level}_$corner $results/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
