source checks/physical/flat_load.tcl

# activity of the idle run, over the window that the testbench dumped
read_vcd -scope $::env(SCOPE) $::env(VCD)
with_output_to_variable annotated { report_activity_annotation -report_unannotated }

set out [open $::env(OUT) w]
puts $out $annotated
with_output_to_variable text { report_power -digits 6 }
puts $out $text
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        puts "idle power: no $group row in the power report"
        exit 1
    }
    puts $out "POWER $group $total"
}
close $out
