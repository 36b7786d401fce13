set level $::env(LEVEL)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS)/$::env(VIEWS_SOURCE).odb

# each budget counts from the register nearest the mean clock arrival at these corners
foreach corner $corners {
    read_spef -corner $corner $views/${level}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(OUT)

# With several corners loaded the drivers name the first corner's library,
# which a session at another corner lacks, so the name is taken out.
set in [open $::env(OUT)]
set text [read $in]
close $in
set out [open $::env(OUT) w]
puts $out "# [file tail $::env(OUT)]: the array in $::env(MODE) mode, written by make views from $::env(MODE_SDC) on the final layout,"
if {[llength $corners] > 1} {
    set where "at the corners [join $corners { and }] loaded together"
} else {
    set where "at the $corners corner alone"
}
puts $out "# with each port budget resolved against the register that is nearest the mean clock arrival $where."
puts $out "# The reasons for its exceptions stand beside them in $::env(MODE_SDC) and the files that it sources."
puts -nonewline $out [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
close $out
