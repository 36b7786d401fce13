# Spare cell groups go in FIXED on legal sites, between global placement and
# legalization, which then moves the design's cells around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set edge [expr {round($::env(SPARE_EDGE) * $dbu)}]
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set clock_range [expr {round($::env(SPARE_CLOCK_RANGE) * $dbu)}]
# groups keep this far from each other and from fixed cells
set apart [expr {round(5 * $dbu)}]
set tie_fanout 8
set group_rows $::env(SPARE_ROWS)
set flop_master sg13g2_sdfrbpq_1

proc kind_of {master} {
    regsub {_\d+$} [regsub {^sg13g2_} $master ""] "" kind
    return $kind
}

# the inputs of a master: the clock, those held high and those held low
proc input_levels {master} {
    set levels {}
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        return $levels
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        if {[$master isSequential] && $name eq "CLK"} {
            dict set levels $name clock
        } elseif {$name in {SCD SCE}} {
            dict set levels $name scan
        } elseif {$name eq "RESET_B"} {
            dict set levels $name high
        } else {
            dict set levels $name low
        }
    }
    return $levels
}

# a group's members with this many flops: master, kind and number in the group
proc group_members {flops} {
    set members {}
    set low 0
    set high 0
    foreach {name count} [list {*}$::env(SPARE_MIX) $::flop_master $flops] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        for {set n 1} {$n <= $count} {incr n} {
            lappend members [list $name [kind_of $name] $n]
            dict for {pin level} [input_levels $master] {
                if {$level eq "low"} {
                    incr low
                } elseif {$level eq "high"} {
                    incr high
                }
            }
        }
    }
    for {set n 1} {$n <= ($low + $::tie_fanout - 1) / $::tie_fanout} {incr n} {
        lappend members [list sg13g2_tielo tielo $n]
    }
    for {set n 1} {$n <= ($high + $::tie_fanout - 1) / $::tie_fanout} {incr n} {
        lappend members [list sg13g2_tiehi tiehi $n]
    }
    return [list $members $low $high]
}

# the widest cells first, each to the emptiest row: {layout width}
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc arrange {members} {
    set used [lrepeat $::group_rows 0]
    set layout {}
    set by_width [lsort -integer -decreasing -stride 2 -index 0 [concat {*}[lmap member $members {
        list [[[ord::get_db] findMaster [lindex $member 0]] getWidth] $member
    }]]]
    foreach {width member} $by_width {
        set emptiest 0
        for {set index 1} {$index < $::group_rows} {incr index} {
            if {[lindex $used $index] < [lindex $used $emptiest]} {
                set emptiest $index
            }
        }
        lappend layout [list {*}$member [lindex $used $emptiest] $emptiest $width]
        lset used $emptiest [expr {[lindex $used $emptiest] + $width}]
    }
    return [list $layout [tcl::mathfunc::max {*}$used]]
}

# groups are placed at their full size, with every flop
lassign [group_members $::env(SPARE_FLOPS)] members low high
lassign [arrange $members] layout group_width
set group_height [expr {$group_rows * $row_height}]
puts [format "spares: a whole group is %d cells, %.2f x %.2f um, with %d inputs held low and %d high" \
    [llength $layout] [expr {double($group_width) / $dbu}] [expr {double($group_height) / $dbu}] $low $high]

# member centres relative to the group's lower left corner, as the four
# extremes that give the farthest member from any point
set sums {}
set differences {}
foreach item $layout {
    lassign $item name kind n offset index width
    set x [expr {$offset + $width / 2}]
    set y [expr {$index * $row_height + $row_height / 2}]
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
}
set member_extremes [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]

proc farthest_member {group cx cy} {
    lassign $group x y
    lassign $::member_extremes min_sum max_sum min_difference max_difference
    set sum [expr {$cx + $cy - $x - $y}]
    set difference [expr {$cx - $cy - $x + $y}]
    return [tcl::mathfunc::max [expr {$sum - $min_sum}] [expr {$max_sum - $sum}] \
        [expr {$difference - $min_difference}] [expr {$max_difference - $difference}]]
}

# rows on the core's grid of row heights, each with its spans and orientation
set base [$core yMin]
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $base) / $row_height}]
    dict lappend row_spans $index [$box xMin] [$box xMax]
    dict set row_orients $index [$row getOrient]
}
set site_offset [expr {[[[lindex [$block getRows] 0] getBBox] xMin] % $site_width}]

# Blocked spans by row: macros with their halo, placement blockages, cells
# that are already fixed, and the groups placed so far.
set blocked {}
proc block_box {x1 y1 x2 y2} {
    set first [expr {max(0, ($y1 - $::base) / $::row_height)}]
    set last [expr {($y2 - 1 - $::base) / $::row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::blocked $index $x1 $x2
    }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        block_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        block_box [expr {[$box xMin] - $apart}] [expr {[$box yMin] - $apart}] [expr {[$box xMax] + $apart}] [expr {[$box yMax] + $apart}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The decode loop keeps its slack: no group comes within the clearance of a
# cell on the worst setup paths into the loop's registers.
set keep_ends {}
set keep_cells {}
if {$::env(SPARE_KEEPOUT) ne ""} {
    foreach end [find_timing_paths -path_delay max -path_group $::env(CLOCK_PORT) -group_path_count $::env(SPARE_WORST) \
                     -endpoint_path_count 1 -sort_by_slack -corner slow] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set inst [$block findInst [file dirname $endpoint]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
            continue
        }
        set matched 0
        foreach pattern $::env(SPARE_KEEPOUT) {
            if {[string match $pattern $endpoint]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        lappend keep_ends [format "%s %.3f" $endpoint [get_property $end slack]]
        foreach point [get_property $end points] {
            dict set keep_cells [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
        }
    }
    foreach name [dict keys $keep_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        block_box [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
    }
}
set file [open $results/spare_keepout.txt w]
puts $file "# setup endpoints among the $::env(SPARE_WORST) worst of $::env(CLOCK_PORT) at insertion, slack in ns at the slow corner"
puts $file [join $keep_ends \n]
close $file
if {$::env(SPARE_KEEPOUT) ne ""} {
    puts "spares: [llength $keep_ends] of the $::env(SPARE_WORST) worst $::env(CLOCK_PORT) setup endpoints end at $::env(SPARE_KEEPOUT),\
        [dict size $keep_cells] cells on their paths kept [format %.0f $::env(SPARE_CLEARANCE)] um clear"
}

proc intersect {spans others} {
    set result {}
    foreach {a b} $spans {
        foreach {c d} $others {
            if {max($a, $c) < min($b, $d)} {
                lappend result [expr {max($a, $c)}] [expr {min($b, $d)}]
            }
        }
    }
    return $result
}

proc subtract {spans cut_a cut_b} {
    set result {}
    foreach {a b} $spans {
        if {$cut_b <= $a || $cut_a >= $b} {
            lappend result $a $b
            continue
        }
        if {$cut_a > $a} {
            lappend result $a $cut_a
        }
        if {$cut_b < $b} {
            lappend result $cut_b $b
        }
    }
    return $result
}

# free spans of the rows from index up, inside the core less its edge
proc free_spans {index} {
    set bottom [expr {$::base + $index * $::row_height}]
    if {$bottom < [$::core yMin] + $::edge || $bottom + $::group_height > [$::core yMax] - $::edge} {
        return {}
    }
    set spans [list [expr {[$::core xMin] + $::edge}] [expr {[$::core xMax] - $::edge}]]
    for {set row $index} {$row < $index + $::group_rows} {incr row} {
        if {![dict exists $::row_spans $row]} {
            return {}
        }
        set spans [intersect $spans [dict get $::row_spans $row]]
        if {[dict exists $::blocked $row]} {
            foreach {a b} [dict get $::blocked $row] {
                set spans [subtract $spans $a $b]
            }
        }
    }
    return $spans
}

# the legal place whose group centre is nearest a point: {x index distance}
proc nearest_spot {cx cy} {
    set best {}
    set order [lsort -real -index 1 [lmap index [dict keys $::row_spans] {
        list $index [expr {abs($::base + $index * $::row_height + $::group_height / 2.0 - $cy)}]
    }]]
    foreach item $order {
        lassign $item index dy
        if {[llength $best] && $dy >= [lindex $best 2]} {
            break
        }
        foreach {a b} [free_spans $index] {
            set low [expr {$a + ($::site_width - ($a - $::site_offset) % $::site_width) % $::site_width}]
            set high [expr {$b - $::group_width - ($b - $::group_width - $::site_offset) % $::site_width}]
            if {$low > $high} {
                continue
            }
            set x [expr {$cx - $::group_width / 2}]
            set x [expr {$x - ($x - $::site_offset) % $::site_width}]
            set x [expr {min($high, max($low, $x))}]
            set distance [expr {abs($x + $::group_width / 2.0 - $cx) + $dy}]
            if {![llength $best] || $distance < [lindex $best 2]} {
                set best [list $x $index $distance]
            }
        }
    }
    return $best
}

set groups {}
proc add_group {spot} {
    lassign $spot x index
    set y [expr {$::base + $index * $::row_height}]
    lappend ::groups [list $x $y $index]
    block_box [expr {$x - $::apart}] [expr {$y - $::apart}] [expr {$x + $::group_width + $::apart}] [expr {$y + $::group_height + $::apart}]
}

# start from a regular grid, evenly spread at about the pitch
set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]
if {$::env(SPARE_YS) ne ""} {
    set columns [expr {max(1, round([$core dx] / $pitch))}]
    set xs [lmap column [lsearch -all [lrepeat $columns x] x] { expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns} }]
    set ys [lmap y $::env(SPARE_YS) { expr {$y * $dbu} }]
} else {
    foreach {index spans} $row_spans {
        foreach {a b} $spans {
            dict set middles [expr {($a + $b) / 2}] 1
        }
    }
    set xs [dict keys $middles]
    set rows [expr {max(1, round([$core dy] / $pitch))}]
    set ys [lmap row [lsearch -all [lrepeat $rows y] y] { expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows} }]
}
foreach x $xs {
    foreach y $ys {
        set spot [nearest_spot [expr {round($x)}] [expr {round($y)}]]
        if {![llength $spot]} {
            error "spares: no legal place for a group near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
        }
        add_group $spot
    }
}
set on_grid [llength $groups]

# Then groups where logic cells are still out of reach. Global placement
# leaves some cells over macros, halos and channels, and legalization will put
# them in the nearest row, so they are counted there.
set row_indices [lsort -integer [dict keys $row_spans]]
proc row_point {cx cy} {
    set index [expr {($cy - $::base) / $::row_height}]
    if {[dict exists $::row_spans $index]} {
        foreach {a b} [dict get $::row_spans $index] {
            if {$cx >= $a && $cx <= $b} {
                return [list $cx $cy]
            }
        }
    }
    set best {}
    for {set step 0} {$step <= [lindex $::row_indices end] - [lindex $::row_indices 0] + abs($index)} {incr step} {
        if {[llength $best] && ($step - 1) * $::row_height > [lindex $best 0]} {
            break
        }
        foreach row [list [expr {$index - $step}] [expr {$index + $step}]] {
            if {![dict exists $::row_spans $row]} {
                continue
            }
            set y [expr {$::base + $row * $::row_height + $::row_height / 2}]
            foreach {a b} [dict get $::row_spans $row] {
                set x [expr {min($b, max($a, $cx))}]
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y]
                }
            }
        }
    }
    return [lrange $best 1 2]
}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [$inst getName] {*}[row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc out_of_reach {cells} {
    lmap cell $cells {
        lassign $cell name cx cy
        set near 0
        foreach group $::groups {
            if {[farthest_member $group $cx $cy] <= $::reach} {
                set near 1
                break
            }
        }
        if {$near} { continue } else { set cell }
    }
}
set left [lsort -integer -index 1 [out_of_reach $cells]]
puts "spares: $on_grid groups on the grid leave [llength $left] of [llength $cells] cells out of reach"
while {[llength $left]} {
    lassign [lindex $left 0] name cx cy
    set near [lmap cell $left {
        if {abs([lindex $cell 1] - $cx) + abs([lindex $cell 2] - $cy) <= $reach} { set cell } else { continue }
    }]
    set mean_x [expr {round([tcl::mathop::+ {*}[lmap cell $near { lindex $cell 1 }]] / double([llength $near]))}]
    set mean_y [expr {round([tcl::mathop::+ {*}[lmap cell $near { lindex $cell 2 }]] / double([llength $near]))}]
    set chosen {}
    set seeds [list $mean_x $mean_y]
    foreach dx {-0.5 -0.25 0 0.25 0.5} {
        foreach dy {-0.5 -0.25 0 0.25 0.5} {
            lappend seeds [expr {round($cx + $dx * $reach)}] [expr {round($cy + $dy * $reach)}]
        }
    }
    foreach {x y} $seeds {
        set spot [nearest_spot $x $y]
        if {![llength $spot]} {
            continue
        }
        set group [list [lindex $spot 0] [expr {$base + [lindex $spot 1] * $row_height}]]
        if {[farthest_member $group $cx $cy] > $reach} {
            continue
        }
        set covered [llength [lmap cell $near { if {[farthest_member $group [lindex $cell 1] [lindex $cell 2]] <= $reach} { set cell } else { continue } }]]
        if {![llength $chosen] || $covered > [lindex $chosen 1]} {
            set chosen [list $spot $covered]
        }
    }
    if {![llength $chosen]} {
        error [format "spares: no legal place for a group within %.0f um of %s at (%.1f, %.1f)" \
            $::env(SPARE_REACH) $name [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    }
    add_group [lindex $chosen 0]
    set left [out_of_reach $left]
}
puts "spares: [llength $groups] groups, [expr {[llength $groups] - $on_grid}] of them added for cells out of reach"

# The clock behind a clock pin: the port, or the clock gate cell whose GCLK
# drives it, through any buffers on the way.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# the design flops of each clock, and where they lie
set clock_specs $::env(SPARE_CLOCKS)
foreach {root weight nearest} $clock_specs {
    set gate [$block findInst $root]
    if {[$block findBTerm $root] eq "NULL" && ($gate eq "NULL" || [$gate findITerm GCLK] eq "NULL")} {
        error "spares: $root is neither a port nor a clock gate cell"
    }
    dict set clock_flops $root {}
}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"
        || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set root [clock_root $clock]
    if {[dict exists $clock_flops $root]} {
        set box [$inst getBBox]
        dict lappend clock_flops $root [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$clock getNet]]
    }
}
dict for {root flops} $clock_flops {
    if {![llength $flops]} {
        error "spares: no design flop is clocked from $root"
    }
    set xs [lmap flop $flops { lindex $flop 0 }]
    set ys [lmap flop $flops { lindex $flop 1 }]
    puts [format "spares: %d flops clocked from %s lie in x %.1f to %.1f um, y %.1f to %.1f um" [llength $flops] $root \
        [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}

# the nearest design flop of a clock to a point: {distance net}
proc nearest_flop {root x y} {
    set best {}
    foreach flop [dict get $::clock_flops $root] {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $flop 2]]
        }
    }
    return $best
}

# number the groups from west to east, and south to north within a column
set groups [lsort -integer -index 0 [lsort -integer -index 1 $groups]]

# A clock takes part in a group whose centre lies within the range of its
# flops, or, where a count of groups is given, in that many groups nearest
# its flops. The group's flops are shared among its clocks by weight.
set distances {}
foreach group $groups {
    lassign $group gx gy
    set cx [expr {$gx + $group_width / 2}]
    set cy [expr {$gy + $group_height / 2}]
    lappend distances [lmap {root weight nearest} $clock_specs { nearest_flop $root $cx $cy }]
}
set shares [lrepeat [llength $groups] {}]
set column 0
foreach {root weight nearest} $clock_specs {
    set order [lsort -integer -index 1 [lmap nearest_flops $distances index [lsearch -all $distances *] {
        list $index [lindex $nearest_flops $column 0]
    }]]
    foreach item $order rank [lsearch -all $order *] {
        lassign $item index distance
        if {($nearest > 0 && $rank < $nearest) || ($nearest == 0 && $distance <= $clock_range)} {
            lset shares $index [list {*}[lindex $shares $index] $root $weight]
        }
    }
    incr column
}
proc share_out {count weights} {
    set total [tcl::mathop::+ {*}[dict values $weights]]
    set counts {}
    set parts {}
    dict for {root weight} $weights {
        set exact [expr {double($count) * $weight / $total}]
        dict set counts $root [expr {int($exact)}]
        lappend parts [list $root [expr {$exact - int($exact)}]]
    }
    set left [expr {$count - [tcl::mathop::+ {*}[dict values $counts]]}]
    foreach part [lrange [lsort -real -decreasing -index 1 $parts] 0 [expr {$left - 1}]] {
        dict incr counts [lindex $part 0]
    }
    return $counts
}

set orient_names {R0 N MX FS MY FN R180 S}
set cell_list [open $results/spares.csv w]
puts $cell_list "instance,master,group,x,y,orientation,clock"
set group_list [open $results/spare_groups.csv w]
puts $group_list "group,x,y,width,height,flops,clocks"
set number 0
foreach group $groups nearest_flops $distances weights $shares {
    lassign $group gx gy index
    set label [format %02d [incr number]]
    set flop_clocks {}
    set clock_counts {}
    if {[llength $weights]} {
        set clock_counts [share_out $::env(SPARE_FLOPS) $weights]
        dict for {root count} $clock_counts {
            lappend flop_clocks {*}[lrepeat $count $root]
        }
    }
    set notes [lmap {root weight nearest} $clock_specs item $nearest_flops {
        format "%s %.0f um" $root [expr {[lindex $item 0] / double($dbu)}]
    }]
    puts "spares: group $label flops [llength $flop_clocks] ([join [lmap {root count} $clock_counts { list $root $count }] ", "]); nearest flop of [join $notes ", "]"
    lassign [group_members [llength $flop_clocks]] members
    lassign [arrange $members] members_layout width
    if {$width > $group_width} {
        error "spares: group $label does not fit its place"
    }

    set insts {}
    foreach item $members_layout {
        lassign $item name kind n offset member_row member_width
        set master [[ord::get_db] findMaster $name]
        set inst [odb::dbInst_create $block $master "spare_${label}_${kind}_$n"]
        $inst setOrient [dict get $row_orients [expr {$index + $member_row}]]
        $inst setLocation [expr {$gx + $offset}] [expr {$gy + $member_row * $row_height}]
        $inst setPlacementStatus FIRM
        lappend insts $inst
    }

    # each flop on the net of its clock's nearest design flop
    set pins {low {} high {}}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set clock ""
        dict for {pin level} [input_levels [$inst getMaster]] {
            if {$level eq "clock"} {
                regexp {_(\d+)$} [$inst getName] -> n
                set clock [lindex $flop_clocks [expr {$n - 1}]]
                [$inst findITerm $pin] connect [lindex [nearest_flop $clock $x $y] 1]
            } else {
                dict lappend pins $level [list $x $y [$inst findITerm $pin]]
            }
        }
        puts $cell_list [format "%s,%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] $label \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $orient_names [$inst getOrient]] $clock]
    }

    # each input held low or high goes to the nearest tie cell that has room
    set tie_nets {}
    foreach level {low high} tie {tielo tiehi} output {L_LO L_HI} {
        set drivers {}
        foreach inst $insts {
            if {[string match "spare_${label}_${tie}_*" [$inst getName]]} {
                set net [odb::dbNet_create $block "[$inst getName]_net"]
                [$inst findITerm $output] connect $net
                lassign [$inst getLocation] x y
                lappend drivers [list $x $y $net 0]
                lappend tie_nets $net
            }
        }
        foreach pin [lsort -integer -index 0 [dict get $pins $level]] {
            lassign $pin x y iterm
            set best -1
            for {set index 0} {$index < [llength $drivers]} {incr index} {
                lassign [lindex $drivers $index] dx dy net loads
                if {$loads >= $tie_fanout} {
                    continue
                }
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            if {$best < 0} {
                error "spares: group $label has no tie cell left for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            $iterm connect [lindex $drivers $best 2]
            lset drivers $best 3 [expr {[lindex $drivers $best 3] + 1}]
        }
    }

    # Gates, delay cells, diodes, tie cells and tie nets are dont_touch, so
    # that no repair buffers, splits or removes them. The flops stay free,
    # since the tree builder stops on a dont_touch flop.
    foreach inst $insts {
        if {![[$inst getMaster] isSequential]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    foreach net $tie_nets {
        set_dont_touch [get_nets [$net getName]]
    }
    puts $group_list [format "%s,%.3f,%.3f,%.3f,%.3f,%d,%s" $label [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] \
        [expr {double($width) / $dbu}] [expr {double($group_height) / $dbu}] [llength $flop_clocks] \
        [join [lmap {root count} $clock_counts {
            list [expr {[$block findBTerm $root] ne "NULL" ? "port" : "gate"}] $root $count
        }] "; "]]
}
close $cell_list
close $group_list
puts "spares: [llength $groups] groups written to $results/spares.csv"

# Spare flops join the chains of their clock now, so that a change in metal
# keeps every chain's length. Each chain is filled to an even share of its
# clock's flops, and each spare takes the chain whose flops lie nearest.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock eq ""} {
            error "spares: no clock port found for [$inst getName]"
        }
        lassign [$inst getLocation] x y
        dict lappend spare_flops $clock [list [$inst getName] $x $y]
    }
}
set places {}
foreach entry [dict values $scan_order] {
    foreach name [lindex $entry 1] {
        dict set places $name [[$block findInst $name] getLocation]
    }
}
proc nearest_member {names x y} {
    set best {}
    set position 0
    foreach name $names {
        lassign [dict get $::places $name] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $position]
        }
        incr position
    }
    return $best
}
dict for {clock spares} $spare_flops {
    set chains [lsort -integer [dict keys [dict filter $scan_order script {chain entry} { expr {[lindex $entry 0] eq $clock} }]]]
    if {![llength $chains]} {
        error "spares: [llength $spares] spare flops on $clock, which has no scan chain"
    }

    # even shares, the larger ones to the longer chains
    set total [llength $spares]
    foreach chain $chains {
        incr total [llength [lindex [dict get $scan_order $chain] 1]]
    }
    set by_length [lsort -integer -decreasing -index 1 [lmap chain $chains {
        list $chain [llength [lindex [dict get $scan_order $chain] 1]]
    }]]
    set room {}
    foreach item $by_length rank [lsearch -all $by_length *] {
        lassign $item chain length
        set share [expr {$total / [llength $chains] + ($rank < $total % [llength $chains])}]
        if {$share < $length} {
            error "spares: chain $chain already holds $length flops, over its share of $share"
        }
        dict set room $chain [expr {$share - $length}]
    }

    # nearest pairs first
    set pairs {}
    foreach spare $spares {
        lassign $spare name x y
        foreach chain $chains {
            lappend pairs [list [lindex [nearest_member [lindex [dict get $scan_order $chain] 1] $x $y] 0] $name $chain]
        }
    }
    set chosen {}
    foreach pair [lsort -integer -index 0 [lsort -index 1 $pairs]] {
        lassign $pair distance name chain
        if {![dict exists $chosen $name] && [dict get $room $chain] > 0} {
            dict set chosen $name $chain
            dict incr room $chain -1
        }
    }

    # each goes after the nearest flop of its chain, the last one excepted
    foreach spare [lsort -index 0 $spares] {
        lassign $spare name x y
        set chain [dict get $chosen $name]
        lassign [dict get $scan_order $chain] chain_clock names
        set position [lindex [nearest_member $names $x $y] 1]
        if {$position == [llength $names] - 1} {
            incr position -1
        }
        set before [$block findInst [lindex $names $position]]
        set after [$block findInst [lindex $names $position+1]]
        set inst [$block findInst $name]
        # Timing-driven placement keeps some of its buffers, so the link may
        # pass through them. The spare goes after the last one.
        set scan_input [$after findITerm SCD]
        set link [$scan_input getNet]
        set source $link
        for {set depth 0} {$depth < 8 && $source ne "NULL"} {incr depth} {
            set driver [$source getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] getName] eq [$before getName]} {
                break
            }
            set source [[$driver getInst] findITerm A]
            set source [expr {$source eq "NULL" ? "NULL" : [$source getNet]}]
        }
        if {$source eq "NULL" || $driver eq "NULL" || [[$driver getInst] getName] ne [$before getName]} {
            error "spares: [lindex $names $position+1] does not take its scan input from [lindex $names $position]"
        }
        $scan_input disconnect
        [$inst findITerm SCD] connect $link
        [$inst findITerm SCE] connect [[$before findITerm SCE] getNet]
        set net [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $net
        $scan_input connect $net
        dict set scan_order $chain [list $chain_clock [linsert $names $position+1 $name]]
        dict set places $name [list $x $y]
    }
}

set record [open $results/scan_chains.txt w]
dict for {chain entry} $scan_order {
    lassign $entry clock names
    set count [llength [lsearch -all $names spare_*]]
    puts $record "chain $chain $clock [llength $names] scan_in\[$chain\] scan_out\[$chain\]"
    foreach name $names {
        puts $record "  $name"
    }
    puts "scan: chain $chain on $clock, [llength $names] flops, $count of them spares"
}
close $record
global_connect
