set corners $::env(CORNERS)
set groups $::env(PORT_GROUPS)
set_thread_count $::env(THREADS)
# a corner without a SPEF of the layout's own is extracted here, as the flow extracts
set extracted [lmap corner $corners { if {[info exists ::env(SPEF_$corner)]} { continue } else { set corner } }]
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF) $::env(ODB) $::env(MODE_SDC) \
    {*}[lmap corner $corners { concat $::env(LIB_$corner) [lindex [array get ::env SPEF_$corner] 1] }]] {
    if {![file isfile $path]} {
        puts "port-references: missing file $path"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB)
if {[llength $extracted]} {
    source flow/extract.tcl
    foreach corner $extracted file [extract_corners [file rootname $::env(OUT)] $extracted] {
        set ::env(SPEF_$corner) $file
    }
}
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}
set ::clock_tree_built 1
source flow/port_budgets.tcl

# a register named from outside stands in for the one that the SDC would pick
proc forced_reference {clock corner} {
    return [list -clock $clock -reference_pin [get_pins [dict get $::forced $clock]]]
}

proc slack_of {text} {
    set slacks [lmap {match slack} [regexp -all -inline -line {(-?[0-9]+\.[0-9]+)\s+\((?:MET|VIOLATED)\)\s*$} $text] { set slack }]
    if {[llength $slacks]} {
        return [tcl::mathfunc::min {*}$slacks]
    }
    if {[regexp {No paths found} $text]} {
        return none
    }
    puts "port-references: no slack in: $text"
    exit 1
}

proc arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        puts "port-references: no $clock arrival at $pin at $corner"
        exit 1
    }
    return [expr {($early + $late) / 2}]
}

# the budgets as read, by clock: the reference register, its latency and the
# mean at each loaded corner, then the worst slack of each port group
proc record {out label} {
    set written [file rootname $::env(OUT)]_$label.sdc
    write_sdc -digits 6 $written
    set in [open $written]
    set text [read $in]
    close $in
    set found {}
    foreach {match clock pin} [regexp -all -inline {get_clocks \{([^\}]+)\}\] -m(?:in|ax) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict lappend found $clock $pin
    }
    if {![dict size $found]} {
        puts "port-references: no reference pin in $written"
        exit 1
    }
    dict for {clock pins} $found {
        set pins [lsort -unique $pins]
        if {[llength $pins] != 1} {
            puts "port-references: $clock has several reference pins: $pins"
            exit 1
        }
        set pin [lindex $pins 0]
        foreach corner $::corners {
            puts $out [format "REFERENCE %s %s %s %s latency %.4f mean %.4f" $label $clock $corner $pin \
                [arrival $pin $clock $corner] [mean_clock_arrival $clock $corner]]
        }
    }
    foreach corner $::corners {
        foreach {side name} {max setup min hold} {
            foreach group $::groups {
                foreach {kind direction from} {in input -from out output -to} {
                    set ports [get_ports -quiet -filter "direction == $direction" ${group}_*]
                    if {![llength $ports]} {
                        continue
                    }
                    with_output_to_variable text { report_checks $from $ports -path_delay $side -corner $corner -format end -digits 4 }
                    puts $out "SLACK $label $corner ${name}_${group}_$kind [slack_of $text]"
                }
            }
        }
    }
}

set out [open $::env(OUT) w]

# as the SDC resolves itself with these corners loaded
read_sdc $::env(MODE_SDC)
record $out loaded

# each corner's own registers, by the flow's proc
if {[llength $corners] > 1} {
    foreach corner $corners {
        set ::port_budget_corner $corner
        read_sdc $::env(MODE_SDC)
        record $out nearest_$corner
    }
}

# the registers that another session's SDC took, from its report
if {[info exists ::env(FORCED_FROM)]} {
    set in [open $::env(FORCED_FROM)]
    set ::forced {}
    foreach line [split [read $in] \n] {
        if {[lindex $line 0] eq "REFERENCE" && [lindex $line 1] eq "loaded"} {
            dict set ::forced [lindex $line 2] [lindex $line 4]
        }
    }
    close $in
    if {![dict size $::forced]} {
        puts "port-references: no register in $::env(FORCED_FROM)"
        exit 1
    }
    rename nearest_mean_arrival {}
    rename forced_reference nearest_mean_arrival
    set ::port_budget_corner forced
    read_sdc $::env(MODE_SDC)
    record $out forced
}
close $out
