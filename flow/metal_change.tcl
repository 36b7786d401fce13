source flow/load.tcl
if {$::env(METAL_STEP) eq "edit"} {
    read_db $::env(BASE_ODB)
} else {
    read_def $::env(SPLICED_DEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
source flow/extract.tcl
source flow/port_budgets.tcl

set block [ord::get_db_block]
set touched [dict create]

# the patch's own nets, and each pin it moves
proc eco_net {name} {
    if {[odb::dbNet_create $::block $name] eq "NULL"} {
        error "metal: net $name exists already"
    }
}

proc eco_pin {instance pin net} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "metal: no instance $instance"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: no pin $instance/$pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    if {$net ne ""} {
        set target [$::block findNet $net]
        if {$target eq "NULL"} {
            error "metal: no net $net"
        }
        $target setDoNotTouch 0
        $iterm connect $target
        dict set ::touched $net 1
    }
}

proc slack_line {label} {
    set values {}
    foreach corner {slow fast} {
        port_budgets $corner
        dict set values $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    return [format "metal: %-6s setup %7.3f ns (slow) %7.3f ns (fast), hold %7.3f ns (slow) %7.3f ns (fast)" $label \
        [lindex [dict get $values slow] 0] [lindex [dict get $values fast] 0] [lindex [dict get $values slow] 1] [lindex [dict get $values fast] 1]]
}

if {$::env(METAL_STEP) eq "edit"} {
    foreach corner {slow fast} file $::env(BASE_SPEF) {
        read_spef -corner $corner $file
    }
    read_sdc $::env(SDC)
    set out [open $::env(METAL_DIR)/slack_before.txt w]
    puts $out [slack_line before]
    close $out

    # the pins move, and only the nets they were on or join lose their wires
    source $::env(PATCH_TCL)
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set out [open $::env(METAL_DIR)/touched.txt w]
    puts $out [join [lsort [dict keys $touched]] \n]
    close $out
    puts "metal: [dict size $touched] nets to route again"
    write_def $::env(METAL_DIR)/edited.def
} else {
    # the final layout, read from the spliced DEF
    check_antennas -report_file $results/6_final_antenna.rpt
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog $results/6_final.v
    foreach corner {slow fast} file [extract_corners $results/6_final {slow fast}] {
        read_spef -corner $corner $file
    }
    read_sdc $::env(SDC)
    set in [open $::env(METAL_DIR)/slack_before.txt]
    puts [read -nonewline $in]
    close $in
    puts [slack_line after]
    source flow/report.tcl

    # every path into or out of the patch, at its worst corner for each check
    set in [open $::env(METAL_DIR)/patch_pins.txt]
    set patch_pins [split [string trim [read $in]] \n]
    close $in
    set out [open $::env(METAL_DIR)/patch_paths.txt w]
    foreach {kind corner} {max slow min fast} {
        port_budgets $corner
        foreach pin $patch_pins {
            set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner] 0]
            if {$path eq ""} {
                puts $out [format "%-4s %-5s %-50s unconstrained" $kind $corner $pin]
                continue
            }
            puts $out [format "%-4s %-5s %-50s %8.3f  %s -> %s" $kind $corner $pin [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $out
    source flow/clock_report.tcl
    write_clock_report $results/6_final_clock.txt
}
