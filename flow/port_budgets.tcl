# The SDC resolves port budgets with at_mean_arrival, which picks one register
# for every loaded corner. Sign-off loads one corner a session and takes the
# register nearest that corner's mean, so the repair names the corner whose
# budgets it times (::port_budget_corner) and the SDC then calls this proc.
proc nearest_mean_arrival {clock corner} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set mean [mean_clock_arrival $clock $corner]
    set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    set head "($clock ^) r "
    set ranked {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        # clock gates and dividers are no sinks of the tree
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
        lappend ranked [list [expr {abs(($early + $late) / 2 - $rise - $mean)}] [get_full_name $pin]]
    }
    if {![llength $ranked]} {
        error "nearest_mean_arrival: no register of $clock has an arrival at $corner"
    }
    set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    return [list -clock $clock -reference_pin [get_pins $name]]
}

# the SDC again, with every port budget resolved at one corner
proc port_budgets {corner} {
    set ::port_budget_corner $corner
    read_sdc $::env(SDC)
}
