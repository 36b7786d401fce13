foreach path [list $::env(PORTS) $::env(ARRAY_SPEF)] {
    if {![file isfile $path]} {
        puts "model-flat: missing file $path"
        exit 1
    }
}
source checks/physical/flat_load.tcl

# ideal edges at every port, and each timed port on its own clock at zero delay
set_input_transition 0 [all_inputs]
set entries {}
set ports [open $::env(PORTS)]
while {[gets $ports line] >= 0} {
    lassign $line port direction clock load
    set object [get_ports $port]
    set clocks [expr {$clock eq "-" ? [all_clocks] : [get_clocks $clock]}]
    set add {}
    foreach each $clocks {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $each {*}$add $object
        } else {
            set_output_delay 0 -clock $each {*}$add $object
        }
        set add -add_delay
    }
    if {$direction eq "output"} {
        set_load $load $object
    }
    lappend entries $port $direction $clock
}
close $ports
if {![llength $entries]} {
    puts "model-flat: no ports in $::env(PORTS)"
    exit 1
}

# the loads count only once the top's parasitics are read again
read_spef $::env(ARRAY_SPEF)

proc slack_of {text} {
    set slacks [lmap {match slack} [regexp -all -inline -line {(-?[0-9]+\.[0-9]+)\s+\((?:MET|VIOLATED)\)\s*$} $text] { set slack }]
    if {[llength $slacks]} {
        return [tcl::mathfunc::min {*}$slacks]
    }
    if {[regexp {No paths found} $text]} {
        return none
    }
    puts "model-flat: no slack in: $text"
    exit 1
}

# requirements and delays as the model counts them, from the edge at the clock port
set out [open $::env(OUT) w]
foreach {port direction clock} $entries {
    if {$clock eq "-"} {
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        with_output_to_variable text { report_checks $through [get_ports $port] -path_delay max -format end -digits 5 }
        puts $out "FLAT $port - open [slack_of $text]"
        continue
    }
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
        set through [list -from [get_ports $port] -to [get_clocks $clock]]
    } else {
        set through [list -from [get_clocks $clock] -to [get_ports $port]]
    }
    with_output_to_variable text { report_checks {*}$through -path_delay max -format end -digits 5 }
    set setup [slack_of $text]
    with_output_to_variable text { report_checks {*}$through -path_delay min -format end -digits 5 }
    set hold [slack_of $text]
    if {$direction eq "input"} {
        set late [expr {$setup eq "none" ? "none" : $period - $setup}]
        set early [expr {$hold eq "none" ? "none" : -$hold}]
        puts $out "FLAT $port $clock setup $late"
        puts $out "FLAT $port $clock hold $early"
    } else {
        puts $out "FLAT $port $clock late [expr {$setup eq "none" ? "none" : $period - $setup}]"
        puts $out "FLAT $port $clock early $hold"
    }
}
close $out
