source flow/load.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(ROUTING)
set_dont_use $::env(LAYOUT_DONT_USE)
set block [ord::get_db_block]

# The SRAMs' clock pins leave the tree while it is built and hang on an early
# branch at its root afterwards: their read path is up to 5.6 ns and their
# address and data hold up to 1.08 ns, so they are clocked ahead of the flops.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# In the lane the free-running flip-flops (the gate's enable logic, the reset
# synchronizer and their spares) leave the tree too. The tree builder split
# them into seven nets, each behind a chain of its own, and they come back on
# one branch of their own once the gated tree stands.
proc behind_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

set free_pins {}
if {[info exists ::env(FREE_CLOCK_LAG)]} {
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        if {![behind_gate $clock]} {
            lappend free_pins $clock
            $clock disconnect
        }
    }
}

# The clock gates stay where placement put them, beside their enable logic.
# Left free, the tree builder moved the array's datapath gate across the die
# to the gather once spare flops had joined its tree, and the feeder's branch
# then crossed the die.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend clock_gates $inst
    }
}
estimate_parasitics -placement
set options {}
if {[info exists ::env(CLOCK_BUFFER_DISTANCE)]} {
    lappend options -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE)
}
if {[info exists ::env(CLOCK_LEAF_CELL)]} {
    lappend options -sink_clustering_buffer $::env(CLOCK_LEAF_CELL)
}
if {[info exists ::env(CLOCK_CLUSTER_DIAMETER)]} {
    lappend options -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)
}
if {[info exists ::env(CLOCK_CELLS)] && $::env(CLOCK_CELLS) ne ""} {
    lappend options -buf_list $::env(CLOCK_CELLS)
}
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none -max_skew $::env(CLOCK_MAX_SKEW) {*}$options
foreach inst $clock_gates {
    $inst setPlacementStatus PLACED
}

# A small clock can come out as one level with its port driving every leaf
# buffer: its loads are split into groups of seven behind buffers of their own,
# so no clock pin drives more than eight.
foreach name [list $::env(CLOCK_PORT) {*}$::env(OTHER_CLOCK_PORTS)] {
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] <= 8} {
        continue
    }
    set ordered [lsort -integer -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] 0] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]]
    for {set first 0} {$first < [llength $ordered]} {incr first 7} {
        set group [lmap item [lrange $ordered $first [expr {$first + 6}]] { lindex $item 1 }]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $group] -buffer_name clock_root -net_name clock_root
    }
    puts "cts: [llength $loads] loads of $name split behind [expr {([llength $loads] + 6) / 7}] buffers"
}

# Each SRAM's clock pins get a buffer of their own on the root net, at the
# gate's output. The flops behind the gate then start behind a chain of delay
# cells.

proc delay_chain {pins} {
    set cells {}
    for {set index 0} {$index < $::env(SRAM_CLOCK_DELAYS)} {incr index} {
        set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pins] -load_pins_on_diff_nets -buffer_name flop_clock_delay -net_name flop_clock_delay]
        lappend cells $cell
        set pins [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $cells
}

proc clock_arrival {pin {corner slow}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
        error "cts: no clk_core arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# One strong buffer beside the gate's output feeds a buffer for each SRAM, so
# the gate drives two cells and keeps its edges sharp. Placed by its loads,
# that buffer stood 1,350 um east of the gate, and the routed wire to it
# slowed the gate's edge by 0.29 ns, for every gated flop and none of the
# free-running ones.
set branches {}
set roots {}
set sram_buffers {}
foreach {iterm net} $sram_pins {
    $iterm connect $net
    dict lappend groups [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend roots [$net getName]
}
if {[info exists groups]} {
    dict for {root pins} $groups {
        set gate [[[$block findNet $root] getFirstOutput] getInst]
        lassign [$gate getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set trunk [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pins] -load_pins_on_diff_nets \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock_root -net_name sram_clock_root]
        lappend branches [get_full_name $trunk]
        foreach inst [lsort -unique [lmap pin $pins { file dirname $pin }]] {
            set mine [lmap pin $pins { if {[file dirname $pin] eq $inst} { set pin } else { continue } }]
            dict set sram_buffers $inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $mine] -load_pins_on_diff_nets -buffer_name sram_clock -net_name sram_clock]
        }
    }
}
set delays {}
foreach root [lsort -unique $roots] {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $root] -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $branches} {
            lappend pins [get_full_name $pin]
        }
    }
    lappend delays {*}[delay_chain $pins]
}

# a delay cell that overshoots is taken out again, its loads back on its input net
proc take_out {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc mean_arrival {pins {corner slow}} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival [get_pins $pin] $corner }]] / [llength $pins]}
}

# Cells ahead of head until the mean arrival at pins comes nearest the
# target, the slowest first. A cell that passes the target is taken out again,
# unless it is of the fastest kind and ends nearer. Returns {cell master} of
# each cell kept.
proc pad {head pins target} {
    set gap [expr {$target - [mean_arrival $pins]}]
    set cells {}
    set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    foreach master $masters {
        while {[llength $cells] < 32} {
            set input [get_full_name [get_pins -of_objects $head -filter "direction == input"]]
            set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $input] -buffer_name free_clock_delay -net_name free_clock_delay]
            estimate_parasitics -placement
            set after [expr {$target - [mean_arrival $pins]}]
            if {$after < 0 && ($master ne [lindex $masters end] || abs($after) >= abs($gap))} {
                take_out $cell
                break
            }
            set gap $after
            set head $cell
            lappend cells [list $cell $master]
        }
    }
    return $cells
}

# The free-running flip-flops hang on the gate's clock net, behind leaf
# buffers of at most eight, nearest the gate first, and one root buffer. The
# leaves are padded to the latest of them, and a chain ahead of the root
# brings the flops' mean arrival to the gated flops' mean plus FREE_CLOCK_LAG,
# which routing adds to the gated tree and not to this short branch.
if {[llength $free_pins]} {
    set ::clock_tree_built 1
    if {[llength $clock_gates] != 1} {
        error "cts: the free-running flops branch off beside one clock gate, and there are [llength $clock_gates]"
    }
    set gate [lindex $clock_gates 0]
    set gate_clock [[$gate findITerm CLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    foreach iterm $free_pins {
        $iterm connect $gate_clock
    }
    set ordered [lsort -integer -index 0 [lmap iterm $free_pins {
        lassign [[$iterm getInst] getLocation] x y
        list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] "[[$iterm getInst] getName]/CLK"
    }]]
    set free [lmap item $ordered { lindex $item 1 }]
    set count [expr {([llength $free] + 7) / 8}]
    set leaves {}
    for {set first 0} {$first < [llength $free]} {incr first 8} {
        set pins [lrange $free $first [expr {$first + 7}]]
        set cell [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -buffer_name free_clock_leaf -net_name free_clock_leaf]
        lappend delays $cell
        lappend leaves $cell $pins
    }
    set root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap {cell pins} $leaves { get_full_name [get_pins -of_objects $cell -filter "direction == input"] }]] \
        -buffer_name free_clock_root -net_name free_clock_root]
    lappend delays $root

    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap {cell pins} $leaves { mean_arrival $pins }]]
    set chain {}
    foreach {cell pins} $leaves {
        lappend chain {*}[pad $cell $pins $latest]
    }

    # the size of each leaf buffer trims what is left, under one padding cell
    foreach {cell pins} $leaves {
        set best {}
        foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
            replace_cell $cell $master
            estimate_parasitics -placement
            set miss [expr {abs([mean_arrival $pins] - $latest)}]
            if {![llength $best] || $miss < [lindex $best 1]} {
                set best [list $master $miss]
            }
        }
        replace_cell $cell [lindex $best 0]
    }

    set gated {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL" && $clock ne "NULL" && [$clock getNet] ne "NULL"
            && [behind_gate $clock]} {
            lappend gated "[$inst getName]/CLK"
        }
    }
    lappend chain {*}[pad $root $free [expr {[mean_arrival $gated] + $::env(FREE_CLOCK_LAG)}]]
    lappend delays {*}[lmap item $chain { lindex $item 0 }]
    estimate_parasitics -placement
    set masters {}
    foreach item $chain {
        dict incr masters [lindex $item 1]
    }
    set arrivals [lmap pin $free { clock_arrival [get_pins $pin] }]
    puts [format "cts: %d free-running flops on %d leaves behind %d cells (%s), at %.3f to %.3f ns, mean %.3f ns, against the gated mean %.3f ns and a lag of %.3f ns" \
        [llength $free] $count [llength $chain] [join [lmap {master number} $masters { list $master $number }] ", "] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $free] [mean_arrival $gated] $::env(FREE_CLOCK_LAG)]
}

# The state memory takes its read addresses from the scan's logic in the cycle
# that picks them, so its clock leads the flops by SRAM_LATE_LEAD alone. Hold
# repair buffers its short input paths for the address hold that this costs.
source flow/clock_report.tcl
if {[info exists ::env(SRAM_LATE)]} {
    estimate_parasitics -placement
    set target [expr {[mean_clock_arrival clk_core slow] - $::env(SRAM_LATE_LEAD)}]
    foreach inst $::env(SRAM_LATE) {
        set buffer [dict get $sram_buffers $inst]
        set pins [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] -filter "direction == input"] { get_full_name $pin }]
        set chain [pad $buffer $pins $target]
        lappend delays {*}[lmap item $chain { lindex $item 0 }]
        puts [format "cts: %s clocked behind %d more cells, at %.3f ns against %.3f ns" $inst [llength $chain] [mean_arrival $pins] $target]
    }
}

foreach cell $delays {
    set_dont_touch $cell
}

set ::clock_tree_built 1
if {[llength $sram_pins]} {
    estimate_parasitics -placement
    lassign [sram_clock_leads] flops leads
    set least [tcl::mathfunc::min {*}[dict values $leads]]
    puts [format "cts: the SRAM clocks lead the flops by %.3f ns or more, with %d delay cells" $least $::env(SRAM_CLOCK_DELAYS)]
    if {$least < $::env(SRAM_CLOCK_LEAD)} {
        error [format "cts: the SRAM clocks lead the flops by %.3f ns, under %.2f ns" $least $::env(SRAM_CLOCK_LEAD)]
    }
}

# The hardened blocks' registers sit behind their own trees, whose latency
# their views give as max_clock_tree_path. The tree builder clocks the blocks'
# pins early, and delay cells ahead of the top's own registers bring these up
# towards the blocks' latest registers: while the top is early at every
# corner, a cell is added if it leaves the top no more than the skew limit
# behind them and nearer to them at its farthest corner than before. The
# cells' delay grows more from the fast to the slow corner than the blocks'
# trees do, so the fast corner stops first. A step of 0.16 ns at the slow
# corner can otherwise leave the top 0.2 ns behind the lanes, and flat hold
# from the lanes into the top then fails.
proc view_clock_latency {master corner} {
    foreach path $::env(LIB_$corner) {
        set file [open $path]
        set text [read $file]
        close $file
        if {[regexp "cell \\(\"?$master\"?\\)" $text]
            && [regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> latency]} {
            return $latency
        }
    }
    error "cts: no max_clock_tree_path for $master in the $corner views"
}

proc block_in_cone {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [block_in_cone [$output getNet]]} {
                return 1
            }
        }
    }
    return 0
}

# the loads that lead to registers alone, from the port down to where the blocks branch off
proc register_roots {net} {
    set roots {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
            dict lappend roots [$net getName] $name
            continue
        }
        set outputs [lmap output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set output } else { continue } }]
        set mixed [lsearch -all -inline -exact [lmap output $outputs { block_in_cone [$output getNet] }] 1]
        if {[llength $mixed]} {
            foreach output $outputs {
                dict for {root pins} [register_roots [$output getNet]] {
                    dict lappend roots $root {*}$pins
                }
            }
        } else {
            dict lappend roots [$net getName] $name
        }
    }
    return $roots
}

set block_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
        continue
    }
    set pin [$inst findITerm $::env(CLOCK_PORT)]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend block_pins [list [$master getName] "[$inst getName]/$::env(CLOCK_PORT)"]
    }
}
if {[llength $block_pins]} {
    set groups [dict values [register_roots [[$block findBTerm $::env(CLOCK_PORT)] getNet]]]
    set corners {slow fast}
    set balance_delays {}
    proc block_offsets {} {
        estimate_parasitics -placement
        set offsets {}
        foreach corner $::corners {
            set latest [tcl::mathfunc::max {*}[lmap item $::block_pins {
                expr {[clock_arrival [get_pins [lindex $item 1]] $corner] + [view_clock_latency [lindex $item 0] $corner]}
            }]]
            dict set offsets $corner [expr {$latest - [mean_clock_arrival $::env(CLOCK_PORT) $corner]}]
        }
        return $offsets
    }
    for {set round 0} {$round < 16} {incr round} {
        set offsets [block_offsets]
        puts [format "cts: %d delay cells, the registers lead the blocks' latest by %.3f ns (slow) and %.3f ns (fast)" \
            [llength $balance_delays] [dict get $offsets slow] [dict get $offsets fast]]
        if {[tcl::mathfunc::min {*}[dict values $offsets]] <= 0} {
            break
        }
        set cells [lmap pins $groups {
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pins] -load_pins_on_diff_nets -buffer_name register_clock_delay -net_name register_clock_delay
        }]
        set after [block_offsets]
        set farthest_before [tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]]
        set farthest_after [tcl::mathfunc::max {*}[lmap value [dict values $after] { expr {abs($value)} }]]
        if {[tcl::mathfunc::min {*}[dict values $after]] < -$::env(CLOCK_MAX_SKEW) || $farthest_after > $farthest_before} {
            foreach cell $cells {
                take_out $cell
            }
            break
        }
        lappend balance_delays {*}$cells
    }
    foreach cell $balance_delays {
        set_dont_touch $cell
    }
    set offsets [block_offsets]
    puts [format "cts: %d delay cells ahead of the registers, which lead the blocks' latest registers by %.3f ns (slow) and %.3f ns (fast)" \
        [llength $balance_delays] [dict get $offsets slow] [dict get $offsets fast]]
}

# Each clock port drives one buffer placed beside its pin, in the pin's row
# with its input towards the edge, so the trunk starts at a cell. From the port
# itself the router ran the trunk along the die's edge to the first buffers,
# tapered to minimum width past the other pins.
set core [$block getCoreArea]
foreach name [list $::env(CLOCK_PORT) {*}$::env(OTHER_CLOCK_PORTS)] {
    set bterm [$block findBTerm $name]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set distance [expr {abs(([$bounds yMin] + [$bounds yMax]) / 2 - $centre) + abs([$bounds xMin] - [$core xMin])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $row
        }
    }
    set cell [insert_buffer -buffer_cell sg13g2_buf_16 -net [$bterm getNet] -buffer_name clock_port -net_name clock_port]
    set inst [$block findInst [get_full_name $cell]]
    $inst setOrient [expr {[$nearest getOrient] eq "R0" ? "MY" : "R180"}]
    $inst setLocation [[$nearest getBBox] xMin] [[$nearest getBBox] yMin]
    $inst setPlacementStatus FIRM
    set_dont_touch $cell
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    puts [format "cts: %s drives %s at (%.2f, %.2f)" $name [get_full_name $cell] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Trunks of every clock, from its port down to the last buffers above the
# leaves, are drawn at twice the minimum width; the nets into register, SRAM
# and lane pins are not.
# The rule keeps the layers' own spacing. At twice the spacing a trunk could
# not jog past the Metal5 landings of the supply vias under the TopMetal1
# straps, and the router wrote those jogs at minimum width.
create_ndr -name clock_trunk -width *2 -spacing *1
set trunks 0
set frontier [lmap name [list $::env(CLOCK_PORT) {*}$::env(OTHER_CLOCK_PORTS)] { [$block findBTerm $name] getNet }]
set seen {}
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$inst findITerm GCLK] eq "NULL")} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
            }
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "cts: $trunks trunk nets at twice the minimum width"

# Port budgets now count from the mean arrival at the registers. Sign-off
# takes its register at one corner a session, so setup is repaired with the
# slow corner's budgets and hold with the fast corner's.
source flow/port_budgets.tcl
estimate_parasitics -placement
port_budgets slow
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
port_budgets fast
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report.tcl
write_clock_report $results/4_cts_clock.txt
source flow/checks.tcl
write_db $results/4_cts.odb
write_def $results/4_cts.def
