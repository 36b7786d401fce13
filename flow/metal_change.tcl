source flow/load.tcl
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(ROUTING)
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
    set slacks {}
    foreach corner {slow fast} {
        port_budgets $corner
        lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
    }
    return [format "metal: %-6s setup %7.3f ns (slow) %7.3f ns (fast), hold %7.3f ns (slow) %7.3f ns (fast)" $label {*}[lrange $slacks 0 0] [lindex $slacks 2] [lindex $slacks 1] [lindex $slacks 3]]
}

foreach corner {slow fast} file $::env(BASE_SPEF) {
    read_spef -corner $corner $file
}
read_sdc $::env(SDC)
set before [slack_line before]
puts $before

# The base's wires stay. Only the nets whose pins the patch moves lose theirs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
foreach layer [lrange $::env(ROUTING_UPPER) 0 end] {
    set_global_routing_layer_adjustment $layer 0.15
}
global_route -start_incremental
source $::env(PATCH_TCL)
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $results/6_final_drc.rpt -verbose 1
check_antennas -report_file $results/6_final_antenna.rpt

# the database and the DEF are written before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
foreach corner {slow fast} file [extract_corners $results/6_final {slow fast}] {
    read_spef -corner $corner $file
}
read_sdc $::env(SDC)
puts $before
puts [slack_line after]
source flow/report.tcl
source flow/clock_report.tcl
write_clock_report $results/6_final_clock.txt
