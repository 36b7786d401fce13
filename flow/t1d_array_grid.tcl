source flow/supply_nets.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Columns: Metal1 rails and wide TopMetal1 straps, run out over the supply
# bars. The columns are 1.8 mm long and fed from their ends only, so their
# straps are denser and wider than the lanes'.
set pitch $::env(COLUMN_STRAP_PITCH)
set column_width $::env(COLUMN_STRAP_WIDTH)
set halo $::env(MACRO_HALO)
set lane [$block findInst u_lane0]
set lane_left [um [[$lane getBBox] xMin]]
set lane_right [um [[$lane getBBox] xMax]]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Each column's straps start at its outer edge, where the clock ports' buffers
# stand: with the straps centred, the west column's first VSS strap lay 30 um
# from the edge, and both clk_ahb port buffers' current ran along one rail and
# through a flip-flop's pin to it, 1.025 of its EM bound at the fast corner.
foreach {left right edge} [list [um [$core xMin]] [expr {$lane_left - $halo}] west [expr {$lane_right + $halo}] [um [$core xMax]] east] {
    set sets [expr {max(1, int(($right - $left) / $pitch))}]
    if {$edge eq "west"} {
        set offset [expr {$left - [um [$core xMin]]}]
    } else {
        set offset [expr {$right - [um [$core xMin]] - ($sets - 1) * $pitch - $pitch / 2 - $column_width}]
    }
    add_pdn_stripe -grid core -layer TopMetal1 -width $column_width -pitch $pitch -offset $offset -number_of_straps $sets -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# the column straps reach the die's edge only to meet the bars: the supply pins are the taps alone
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        continue
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
}

# lane supply straps in the array's coordinates, by net
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap index {0 1 2 3} { $block findInst u_lane$index }]]
set lane_straps [dict create]
foreach name {VDD VSS} {
    set mterm [[$lane getMaster] findMTerm $name]
    set xs {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] - [$box yMin] > [[$lane getMaster] getHeight] / 2} {
                lappend xs [list [expr {$lane_left + [um [$box xMin]]}] [expr {$lane_left + [um [$box xMax]]}]]
            }
        }
    }
    dict set lane_straps $name [lsort -real -index 0 -unique $xs]
}
proc middles {spans} {
    lmap span $spans { expr {([lindex $span 0] + [lindex $span 1]) / 2} }
}

# Taps: a VDD tap on the lane VDD strap nearest 1/6, 1/2 and 5/6 of the width,
# and a VSS tap over the next VDD strap east of it. A VSS tap centred on a VSS
# strap drove most of its current through that strap's jumper, to 0.88 of the
# EM bound at 1.25 times peak; between two VSS straps it feeds both. Each tap
# is 12 um wide, which carries a rail's whole current at 1.25 times peak over
# the three taps of one edge, and runs out to the die's edge.
set width [um [$die dx]]
set tap_width 12.0
set taps [dict create VDD {} VSS {}]
foreach share {0.16667 0.5 0.83333} {
    set goal [expr {$width * $share}]
    set best {}
    foreach x [middles [dict get $lane_straps VDD]] {
        if {$best eq "" || abs($x - $goal) < abs($best - $goal)} {
            set best $x
        }
    }
    dict lappend taps VDD $best
    set east [lsort -real [lmap x [middles [dict get $lane_straps VDD]] { expr {$x > $best ? $x : [continue]} }]]
    dict lappend taps VSS [lindex $east 0]
}

# Supply bars in the north and south margins: VSS outside, VDD inside. Wide
# TopMetal2 keeps 5 um apart, so the bars are 8 um wide at 1 and 14 um from the
# edge. Each VDD tap leads out through a gap in the VSS bar, 5 um clear on
# either side, and a TopMetal1 bridge under the lead joins the VSS bar across it.
set bar_width 8.0
set wide_spacing 5.0
set bars [dict create \
    VSS [list [expr {[um [$die yMin]] + 1}] [expr {[um [$die yMax]] - 1 - $bar_width}]] \
    VDD [list [expr {[um [$die yMin]] + 14}] [expr {[um [$die yMax]] - 14 - $bar_width}]]]
set top2 [$tech findLayer TopMetal2]
set top1 [$tech findLayer TopMetal1]
set via [$tech findVia TopVia2EWNS]
set wires [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    $net setSpecial
    dict set wires $name [odb::dbSWire_create $net ROUTED]
}
set bar_left [expr {[um [$die xMin]] + 1}]
set bar_right [expr {[um [$die xMax]] - 1}]
set gaps [lmap x [dict get $taps VDD] { list [expr {$x - $tap_width / 2 - $wide_spacing}] [expr {$x + $tap_width / 2 + $wide_spacing}] }]
dict for {name ys} $bars {
    set pieces [list $bar_left]
    if {$name eq "VSS"} {
        foreach gap $gaps {
            lappend pieces {*}$gap
        }
    }
    lappend pieces $bar_right
    foreach y $ys {
        foreach {left right} $pieces {
            odb::dbSBox_create [dict get $wires $name] $top2 [dbu $left] [dbu $y] [dbu $right] [dbu [expr {$y + $bar_width}]] STRIPE
        }
    }
}

# a column of vias between TopMetal1 and TopMetal2 over a stretch of a strap
proc via_column {wire x bottom top {pitch 3.0} {edge 1.5}} {
    for {set y [expr {$bottom + $edge}]} {$y <= $top - $edge + 0.001} {set y [expr {$y + $pitch}]} {
        odb::dbSBox_create $wire $::via [dbu $x] [dbu $y] STRIPE
    }
}

# Over the lanes the top owns only TopMetal2: a north-south strap exactly over
# each lane TopMetal1 strap, joined to it along every lane. Each strap stops
# short of the bars and reaches its own bar on TopMetal1, the VSS straps under
# the inner VDD bar.
set south_inner [lindex [dict get $bars VDD] 0]
set north_inner [lindex [dict get $bars VDD] 1]
set south_outer [lindex [dict get $bars VSS] 0]
set north_outer [lindex [dict get $bars VSS] 1]
set straps 0
foreach name {VDD VSS} {
    set wire [dict get $wires $name]
    lassign [dict get $bars $name] south north
    foreach span [dict get $lane_straps $name] {
        lassign $span left right
        set middle [expr {($left + $right) / 2}]
        if {$name eq "VDD"} {
            # 6 um, wider than the lane's strap below, for the drop in the middle of the lanes
            set half [expr {max(3.0, ($right - $left) / 2)}]
            set bottom [expr {$south_inner + $bar_width + $wide_spacing}]
            set top [expr {$north_inner - $wide_spacing}]
            odb::dbSBox_create $wire $top2 [dbu [expr {$middle - $half}]] [dbu $bottom] [dbu [expr {$middle + $half}]] [dbu $top] STRIPE
        } else {
            set bottom [expr {$south_inner + $bar_width + 2.5}]
            set top [expr {$north_inner - 2.5}]
            odb::dbSBox_create $wire $top2 [dbu $left] [dbu $bottom] [dbu $right] [dbu $top] STRIPE
            via_column $wire $middle $bottom [expr {$bottom + 3.0}]
            via_column $wire $middle [expr {$top - 3.0}] $top
        }
        foreach {from to} [list $south [expr {$bottom + 3.0}] [expr {$top - 3.0}] [expr {$north + $bar_width}]] {
            odb::dbSBox_create $wire $top1 [dbu $left] [dbu $from] [dbu $right] [dbu $to] STRIPE
        }
        # The straps beside the taps carry most of the lanes' current into the
        # bar. Under the bar the jumper widens to 6 um for two columns of cuts at
        # the closest legal pitch, which keeps each cut below its EM share.
        foreach y [list $south $north] {
            odb::dbSBox_create $wire $top1 [dbu [expr {$middle - 3.0}]] [dbu $y] [dbu [expr {$middle + 3.0}]] [dbu [expr {$y + $bar_width}]] STRIPE
            foreach offset {-1.0 1.0} {
                via_column $wire [expr {$middle + $offset}] $y [expr {$y + $bar_width}] 2.0 1.0
            }
        }
        foreach inst $lanes {
            via_column $wire $middle [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]
        }
        incr straps
    }
}

# The column straps meet their own bar through cuts, and a TopMetal2 strap
# lies over each between the bars with vias along its length.
foreach name {VDD VSS} {
    set wire [dict get $wires $name]
    set columns {}
    foreach other [[$block findNet $name] getSWires] {
        foreach box [$other getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] == [$die yMax]} {
                lappend columns [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach span $columns {
        lassign $span x1 x2
        set middle [um [expr {($x1 + $x2) / 2}]]
        foreach y [dict get $bars $name] {
            via_column $wire $middle $y [expr {$y + $bar_width}] 2.0 1.0
        }
        set bottom [expr {$south_inner + $bar_width + 2.5}]
        set top [expr {$north_inner - 2.5}]
        odb::dbSBox_create $wire $top2 $x1 [dbu $bottom] $x2 [dbu $top] STRIPE
        via_column $wire $middle $bottom $top
    }
}

# Bridges: TopMetal1 under each VDD lead from the VSS jumper west of it to the
# one east of it, with columns of cuts into the VSS bar on both sides of the gap.
set vss_middles [middles [dict get $lane_straps VSS]]
set wire [dict get $wires VSS]
foreach x [dict get $taps VDD] gap $gaps {
    set west [lindex [lsort -real [lmap each $vss_middles { expr {$each < $x ? $each : [continue]} }]] end]
    set east [lindex [lsort -real [lmap each $vss_middles { expr {$each > $x ? $each : [continue]} }]] 0]
    foreach y [dict get $bars VSS] {
        odb::dbSBox_create $wire $top1 [dbu [expr {$west - 3.0}]] [dbu $y] [dbu [expr {$east + 3.0}]] [dbu [expr {$y + $bar_width}]] STRIPE
        for {set column [expr {[lindex $gap 0] - 1.0}]} {$column >= $west + 3.0} {set column [expr {$column - 2.0}]} {
            via_column $wire $column $y [expr {$y + $bar_width}] 2.0 1.0
        }
        for {set column [expr {[lindex $gap 1] + 1.0}]} {$column <= $east - 3.0} {set column [expr {$column + 2.0}]} {
            via_column $wire $column $y [expr {$y + $bar_width}] 2.0 1.0
        }
    }
}

# Six taps a rail on TopMetal2, three north and three south. Each tap runs from
# the die's edge across its own bar, and is drawn as a wire and as a pin.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [dict get $wires $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    lassign [dict get $bars $name] south north
    set spans [list [um [$die yMin]] [expr {$south + $bar_width}] $north [um [$die yMax]]]
    foreach x [dict get $taps $name] {
        foreach {bottom top} $spans {
            set box [list [dbu [expr {$x - $tap_width / 2}]] [dbu $bottom] [dbu [expr {$x + $tap_width / 2}]] [dbu $top]]
            odb::dbSBox_create $wire $top2 {*}$box STRIPE
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $top2 {*}$box
            $pin setPlacementStatus FIRM
        }
    }
}
puts "grid: $straps TopMetal2 straps over the lanes, taps VDD [dict get $taps VDD] VSS [dict get $taps VSS]"
