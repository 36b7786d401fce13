set scope $::env(SCOPE)
set mode $::env(MODE)
set corner $::env(CORNER)

if {$scope eq "flat"} {
    source checks/physical/flat_load.tcl
} else {
    foreach path [concat $::env(LEFS) $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(MODE_SDC)] {
        if {![file isfile $path]} {
            puts "bist-enable: missing file $path"
            exit 1
        }
    }
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $scope
    read_spef $::env(SPEF)
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
}

set out [open $::env(OUT) w]
puts $out "SESSION $scope $mode $corner"
foreach clock [all_clocks] {
    puts $out [format "CLOCK %s %.4f" [get_name $clock] [get_property $clock period]]
}

# worst setup and hold slack from one pin to another, or none where no
# constrained path joins them
proc segment {kind from to} {
    foreach {side check} {max setup min hold} {
        set slack none
        foreach path [find_timing_paths -from $from -to $to -path_delay $side -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
            set value [get_property $path slack]
            if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
                continue
            }
            if {$slack eq "none" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack ne "none"} {
            set slack [format %.4f $slack]
        }
        puts $::out "PATH $kind $check [get_full_name $from] [get_full_name $to] $slack"
    }
}

proc cells_under {prefix filter} {
    lmap cell [get_cells -hierarchical -filter $filter] {
        if {[string match "${prefix}*" [get_full_name $cell]]} { set cell } else { continue }
    }
}

# the register clock pins that start the paths into a pin
proc launchers {pin} {
    set found {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_full_name $start] eq [get_full_name $pin] || [llength [get_ports -quiet [get_full_name $start]]]} {
            continue
        }
        lappend found $start
    }
    return $found
}

# Inside a lane, from its bist_en pin (a port, or the instance's pin in the
# flat design) to every end point that it reaches, from the register that
# drives each SRAM's *_BIST_EN to that pin, and from every register fed by
# bist_en that drives a clock gate's enable to the gate.
proc lane {prefix entry starts} {
    set ends [get_fanout -from $entry -endpoints_only -flat]
    set reached {}
    foreach end $ends {
        set cell [get_cells -of_objects $end]
        # antenna diodes end the net and hold no state
        if {[get_full_name $end] eq [get_full_name $entry] || ![llength [get_pins -of_objects $cell -filter "direction == output"]]} {
            continue
        }
        lappend reached [get_full_name $cell]
        foreach start $starts {
            segment enable $start $end
        }
        puts $::out "REACHES $prefix [get_full_name $end]"
    }

    set srams [cells_under $prefix "ref_name =~ RM_IHPSG13_*"]
    foreach pin [expr {[llength $srams] ? [get_pins -of_objects $srams -filter "name =~ *_BIST_EN"] : {}}] {
        set drivers [launchers $pin]
        puts $::out "SRAM $prefix [get_full_name $pin] [llength $drivers]"
        foreach driver $drivers {
            puts $::out "DRIVER [get_full_name $pin] [get_full_name [get_cells -of_objects $driver]]"
            segment sram $driver $pin
        }
    }

    foreach gate [cells_under $prefix "ref_name =~ sg13g2_*lgcp_*"] {
        set enable [get_pins -of_objects $gate -filter "name == GATE"]
        set drivers [lmap driver [launchers $enable] {
            if {[get_full_name [get_cells -of_objects $driver]] in $reached} { set driver } else { continue }
        }]
        puts $::out "GATE $prefix [get_full_name $enable] [llength $drivers]"
        foreach driver $drivers {
            puts $::out "DRIVER [get_full_name $enable] [get_full_name [get_cells -of_objects $driver]]"
            segment gate $driver $enable
        }
    }
}

if {$scope eq "t1d_lane"} {
    lane "" [get_ports bist_en] [get_ports bist_en]
} else {
    # the flat design's lanes are the instances that its loading found
    if {$scope eq "t1d_array"} {
        set lanes [lmap cell [get_cells -filter "ref_name == t1d_lane"] { get_full_name $cell }]
    }
    foreach instance $lanes {
        set entry [get_pins $instance/bist_en]
        set starts [launchers $entry]
        puts $::out "LANE $instance [llength $starts]"
        foreach start $starts {
            puts $::out "SEQUENCER $instance [get_full_name [get_cells -of_objects $start]]"
        }
        if {$scope eq "t1d_array"} {
            foreach start $starts {
                segment sequencer $start $entry
            }
        } else {
            lane $instance/ $entry $starts
        }
    }
}
puts $out "END"
close $out
