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
foreach {left right} [list [um [$core xMin]] [expr {$lane_left - $halo}] [expr {$lane_right + $halo}] [um [$core xMax]]] {
    set sets [expr {max(1, int(($right - $left) / $pitch))}]
    set offset [expr {$left - [um [$core xMin]] + ($right - $left - ($sets - 1) * $pitch - $pitch / 2) / 2}]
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

# Supply bars in the north and south margins: VSS outside, VDD inside. Wide
# TopMetal2 keeps 5 um apart, so the bars are 8 um wide at 1 and 14 um from the edge.
set bar_width 8.0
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
dict for {name ys} $bars {
    foreach y $ys {
        odb::dbSBox_create [dict get $wires $name] $top2 [dbu $bar_left] [dbu $y] [dbu $bar_right] [dbu [expr {$y + $bar_width}]] STRIPE
    }
}

# a column of vias between TopMetal1 and TopMetal2 over a stretch of a strap
proc via_column {wire x bottom top {pitch 3.0} {edge 1.5}} {
    for {set y [expr {$bottom + $edge}]} {$y <= $top - $edge + 0.001} {set y [expr {$y + $pitch}]} {
        odb::dbSBox_create $wire $::via [dbu $x] [dbu $y] STRIPE
    }
}

# Over the lanes the top owns only TopMetal2: a north-south strap exactly over
# each lane TopMetal1 strap, joined to it along every lane. VSS straps pass
# under the inner VDD bar on TopMetal1 to reach their own.
set south_inner [lindex [dict get $bars VDD] 0]
set north_inner [lindex [dict get $bars VDD] 1]
set south_outer [lindex [dict get $bars VSS] 0]
set north_outer [lindex [dict get $bars VSS] 1]
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap index {0 1 2 3} { $block findInst u_lane$index }]]
set straps 0
foreach name {VDD VSS} {
    set wire [dict get $wires $name]
    set mterm [[$lane getMaster] findMTerm $name]
    set xs {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] - [$box yMin] > [[$lane getMaster] getHeight] / 2} {
                lappend xs [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach span [lsort -unique $xs] {
        lassign $span x1 x2
        set left [expr {$lane_left + [um $x1]}]
        set right [expr {$lane_left + [um $x2]}]
        set middle [expr {($left + $right) / 2}]
        if {$name eq "VDD"} {
            # 6 um, wider than the lane's strap below, for the drop in the middle of the lanes
            set half [expr {max(3.0, ($right - $left) / 2)}]
            odb::dbSBox_create $wire $top2 [dbu [expr {$middle - $half}]] [dbu $south_inner] [dbu [expr {$middle + $half}]] [dbu [expr {$north_inner + $bar_width}]] STRIPE
        } else {
            set bottom [expr {$south_inner + $bar_width + 2.5}]
            set top [expr {$north_inner - 2.5}]
            odb::dbSBox_create $wire $top2 [dbu $left] [dbu $bottom] [dbu $right] [dbu $top] STRIPE
            foreach {from to} [list $south_outer [expr {$bottom + 3.0}] [expr {$top - 3.0}] [expr {$north_outer + $bar_width}]] {
                odb::dbSBox_create $wire $top1 [dbu $left] [dbu $from] [dbu $right] [dbu $to] STRIPE
            }
            via_column $wire $middle $bottom [expr {$bottom + 3.0}]
            via_column $wire $middle [expr {$top - 3.0}] $top
            # The straps beside the taps carry most of the lanes' VSS current into the
            # bar. Under the bar the jumper widens to 6 um for two columns of cuts at
            # the closest legal pitch, which keeps each cut below its EM share.
            foreach y [list $south_outer $north_outer] {
                odb::dbSBox_create $wire $top1 [dbu [expr {$middle - 3.0}]] [dbu $y] [dbu [expr {$middle + 3.0}]] [dbu [expr {$y + $bar_width}]] STRIPE
                foreach offset {-1.0 1.0} {
                    via_column $wire [expr {$middle + $offset}] $y [expr {$y + $bar_width}] 2.0 1.0
                }
            }
        }
        foreach inst $lanes {
            via_column $wire $middle [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]
        }
        incr straps
    }
}

# The column straps meet their own bar, and a TopMetal2 strap lies over each
# with vias along its length; the VSS ones stop short of the inner VDD bar.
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
        if {$name eq "VSS"} {
            foreach y [dict get $bars $name] {
                via_column $wire $middle $y [expr {$y + $bar_width}] 2.0 1.0
            }
        }
        if {$name eq "VDD"} {
            set bottom $south_inner
            set top [expr {$north_inner + $bar_width}]
        } else {
            set bottom [expr {$south_inner + $bar_width + 2.5}]
            set top [expr {$north_inner - 2.5}]
        }
        odb::dbSBox_create $wire $top2 $x1 [dbu $bottom] $x2 [dbu $top] STRIPE
        via_column $wire $middle $bottom $top
    }
}

# six taps a rail on TopMetal2, three north and three south, at 1/6, 1/2 and 5/6 of the width
set width [um [$die dx]]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    foreach share {0.16667 0.5 0.83333} {
        foreach y [dict get $bars $name] {
            set x [expr {round($width * $share / 4.0) * 4.0}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $top2 [dbu [expr {$x - 4}]] [dbu $y] [dbu [expr {$x + 4}]] [dbu [expr {$y + $bar_width}]]
            $pin setPlacementStatus FIRM
        }
    }
}
puts "grid: $straps TopMetal2 straps over the lanes"
