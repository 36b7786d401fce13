set level $::env(LEVEL)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
foreach lib $::env(LIB_$corner) {
    read_liberty $lib
}
read_db $::env(RESULTS)/$::env(VIEWS_SOURCE).odb

# no port drivers, which would count into every arc
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# read after the SDC, whose loads are timed only once the parasitics come again
read_spef $views/${level}_$corner.spef

if {$mode eq "func"} {
    set name ${level}_$corner
} else {
    set name ${level}_${mode}_$corner
}
write_timing_model -library_name $name $views/$name.lib
