# timing of a stage at both corners, into the level's reports, each corner
# with its own port budgets once the tree is built
set file $results/$::env(STAGE)_timing.txt
set budgets [expr {[info commands port_budgets] ne "" && [info exists ::clock_tree_built] && $::clock_tree_built}]
set out [open $file w]
foreach corner {slow fast} {
    if {$budgets} {
        port_budgets $corner
    }
    puts $out [format "%-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
if {$budgets} {
    port_budgets slow
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
if {$budgets} {
    port_budgets fast
}
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_design_area >> $file
