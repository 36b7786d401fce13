set corners $::env(CORNERS)
foreach path [concat $::env(LEFS) $::env(NETLIST) $::env(SDC) {*}[lmap corner $corners { concat $::env(LIB_$corner) $::env(SPEF_$corner) }]] {
    if {![file isfile $path]} {
        puts "sdc-timing: missing file $path"
        exit 1
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(NETLIST)
link_design t1d_array
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}

# the written SDC alone, or the mode's own files as the layout reads them
if {$::env(ORIGINAL)} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC)
}

# loads count only once the parasitics are read again
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}

proc slack_of {text} {
    set slacks [lmap {match slack} [regexp -all -inline -line {(-?[0-9]+\.[0-9]+)\s+\((?:MET|VIOLATED)\)\s*$} $text] { set slack }]
    if {[llength $slacks]} {
        return [tcl::mathfunc::min {*}$slacks]
    }
    if {[regexp {No paths found} $text]} {
        return none
    }
    puts "sdc-timing: no slack in: $text"
    exit 1
}

set out [open $::env(OUT) w]
foreach corner $corners {
    foreach {side name} {max setup min hold} {
        puts $out "FIGURE ${name}_$corner [format %.4f [worst_slack -$side -corner $corner]]"
        foreach group {cs coef ahb scan} {
            set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
            set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
            foreach {kind ports from} [list in $inputs -from out $outputs -to] {
                if {![llength $ports]} {
                    puts "sdc-timing: no $kind ports in the group ${group}_*"
                    exit 1
                }
                with_output_to_variable text { report_checks $from $ports -path_delay $side -corner $corner -format end -digits 4 }
                puts $out "FIGURE ${name}_${group}_${kind}_$corner [slack_of $text]"
            }
        }
    }
}
close $out
