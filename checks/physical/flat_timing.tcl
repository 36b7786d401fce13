source checks/physical/flat_load.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)

# drivers left without parasitics, for the record
set report [open $out w]
with_output_to_variable annotated { report_parasitic_annotation -report_unannotated }
puts $report $annotated

foreach {side name} {max setup min hold} {
    with_output_to_variable text { report_worst_slack -$side -digits 4 }
    if {![regexp {worst slack(?:\s+(?:max|min))?\s+(-?[0-9.]+)} $text -> slack]} {
        puts "flat-timing: no $name slack in: $text"
        exit 1
    }
    puts $report "FIGURE ${name}_wns_${mode}_${corner} $slack"

    # register to register alone, since the port budgets count from the mean
    # arrival of every register, the lanes' included
    with_output_to_variable text { report_checks -path_delay $side -from [all_registers] -to [all_registers] -sort_by_slack -format full_clock_expanded -digits 4 }
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        puts "flat-timing: no internal $name slack in: $text"
        exit 1
    }
    puts $report "FIGURE internal_${name}_wns_${mode}_${corner} $slack"
    puts $report $text
    with_output_to_variable paths { report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 4 }
    puts $report $paths

    # the ten worst endpoints, for the closure record
    with_output_to_variable ends { report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end -digits 4 }
    puts $report "WORST $name\n$ends\nEND WORST"
}
close $report
