source flow/load.tcl
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(ROUTING)
set_dont_use $::env(LAYOUT_DONT_USE)

source flow/extract.tcl
source flow/port_budgets.tcl
# the port budgets follow the registers' mean arrival on the wires read
proc read_corner_parasitics {files} {
    foreach corner {slow fast} file $files {
        read_spef -corner $corner $file
    }
    read_sdc $::env(SDC)
}

# each corner with its own budgets, as sign-off times it
proc slack_line {label} {
    set slacks {}
    foreach corner {slow fast} {
        port_budgets $corner
        dict set slacks $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    return [format "eco: %-6s setup %7.3f ns (slow) %7.3f ns (fast), hold %7.3f ns (slow) %7.3f ns (fast)" $label \
        [lindex [dict get $slacks slow] 0] [lindex [dict get $slacks fast] 0] [lindex [dict get $slacks slow] 1] [lindex [dict get $slacks fast] 1]]
}

# each cell's master, place and nets, to find what the repair touched
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $states
}

# Cells that were there before stay put while the new and resized ones are
# legalized. Every net whose pins changed or moved then loses its wires.
proc settle {old} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old $name] && [lindex [dict get $old $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set new [cell_states]
    set touched {}
    set counts [dict create added 0 resized 0 moved 0 removed 0 rerouted 0]
    dict for {name state} $new {
        if {![dict exists $old $name]} {
            dict incr counts added
            lappend touched {*}[lindex $state 2]
            continue
        }
        set was [dict get $old $name]
        if {$was eq $state} {
            continue
        }
        if {[lindex $was 0] ne [lindex $state 0]} {
            dict incr counts resized
        } elseif {[lindex $was 1] ne [lindex $state 1]} {
            dict incr counts moved
        }
        lappend touched {*}[lindex $was 2] {*}[lindex $state 2]
    }
    dict for {name state} $old {
        if {![dict exists $new $name]} {
            dict incr counts removed
            lappend touched {*}[lindex $state 2]
        }
    }
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict incr counts rerouted
        }
    }
    puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts moved] moved,\
        [dict get $counts removed] removed; [dict get $counts rerouted] nets rerouted"
}

read_corner_parasitics [list $results/5_route_slow.spef $results/5_route_fast.spef]
set before [slack_line before]
puts $before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair on the extracted wires
remove_fillers
set old [cell_states]
global_route -start_incremental
port_budgets slow
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
# In scan shift and capture each reset runs from its port past the synchronizer,
# a path that the flow's constraints hold off with test_mode at 0, so its
# recovery is repaired once more with test_mode at 1.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
port_budgets fast
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
settle $old

# A trunk that the router drew at minimum width away from its pins, which the own
# check clock-trunks found on the routed layout, is routed again with that stretch
# of its layer blocked, so that it leaves its pin on another layer. The blockages
# stay until the last detailed routing and are then taken out.
set trunk_blocks {}
if {$::env(TRUNK_BLOCKS) ne ""} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set stream [open $::env(TRUNK_BLOCKS)]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] != 6} {
            continue
        }
        lassign $line name layer x1 y1 x2 y2
        set net [$block findNet $name]
        set shape [[ord::get_db_tech] findLayer $layer]
        if {$net eq "NULL" || $shape eq "NULL"} {
            error "eco: no net $name or layer $layer for a trunk blockage"
        }
        lappend trunk_blocks [odb::dbObstruction_create $block $shape \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: trunk $name routed again with $layer blocked from ($x1, $y1) to ($x2, $y2)"
    }
    close $stream
}

# fillers go back in before detailed routing, where they route clean
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
detailed_route -output_drc $results/6_final_drc.rpt -verbose 1

# rerouted nets can break the antenna rules again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    set old [cell_states]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 30
    settle $old
    filler_placement $::env(FILL_CELLS)
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $results/6_final_drc.rpt -verbose 1
}

foreach blockage $trunk_blocks {
    odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $results/6_final_antenna.rpt

# the database and the DEF are written before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
read_corner_parasitics [extract_corners $results/6_final {slow fast}]
puts $before
puts [slack_line after]
source flow/report.tcl
source flow/clock_report.tcl
write_clock_report $results/6_final_clock.txt
