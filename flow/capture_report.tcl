source flow/load.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
source flow/port_budgets.tcl

foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final_$corner.spef
}

# scan_en in capture mode, as the tester drives it and as sign-off times it,
# with each corner's own budgets. This runs in a session of its own because
# constraints read in one session add up, and the layout's crossings would
# still bound the paths between the clocks here.
set capture_sdc constraints/${level}_capture.sdc
set file $results/6_final_timing.txt
set out [open $file a]
puts $out "\nscan_en in capture mode ($capture_sdc)"
foreach corner {slow fast} {
    set ::port_budget_corner $corner
    read_sdc $capture_sdc
    set slacks {}
    foreach kind {max min} {
        set worst {}
        foreach clock [all_clocks] {
            foreach path [find_timing_paths -from [get_ports scan_en] -to $clock -path_delay $kind -corner $corner] {
                lappend worst [get_property $path slack]
            }
        }
        if {![llength $worst]} {
            error "capture report: no $kind path from scan_en in $capture_sdc at $corner"
        }
        lappend slacks [tcl::mathfunc::min {*}$worst]
    }
    puts $out [format "%-5s scan_en setup wns %7.3f   hold wns %7.3f" $corner {*}$slacks]
}
close $out

set ::port_budget_corner slow
read_sdc $capture_sdc
report_checks -from [get_ports scan_en] -path_delay max -corner slow -digits 3 >> $file
set ::port_budget_corner fast
read_sdc $capture_sdc
report_checks -from [get_ports scan_en] -path_delay min -corner fast -digits 3 >> $file
