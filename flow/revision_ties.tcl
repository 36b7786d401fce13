# The metal revision in ID[7:0]. Each bit's tie cell is fixed beside its first
# load with a spare cell of the other value abutting it, so that a bit is
# changed by moving its net from one output to the other on Metal1, Via1 and
# Metal2. Both cells and the net are dont_touch, so that no repair merges,
# splits, buffers or moves them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [dict create low [[ord::get_db] findMaster sg13g2_tielo] high [[ord::get_db] findMaster sg13g2_tiehi]]
set outputs {low L_LO high L_HI}
set pair_width [expr {[[dict get $masters low] getWidth] + [[dict get $masters high] getWidth]}]
set revision_bits 8
set revision [expr {$::env(REVISION)}]
# how far from its load a pair is looked for
set revision_window [expr {40 * $dbu}]

# every bit's cell against the revision before anything is placed
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set value [expr {($revision >> $bit) & 1 ? "high" : "low"}]
    set own [$block findInst u_regs/u_revision_$bit/u_cell]
    if {$own eq "NULL"} {
        error "revision: no tie cell u_regs/u_revision_$bit/u_cell"
    }
    if {[[$own getMaster] getName] ne [[dict get $masters $value] getName]} {
        error "revision: bit $bit of revision $::env(REVISION) is $value, and u_regs/u_revision_$bit/u_cell is a [[$own getMaster] getName]"
    }
}

# areas that a pair must keep clear of
set keep_out {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc revision_clear {box keep_out} {
    lassign $box x1 y1 x2 y2
    foreach other $keep_out {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
            return 0
        }
    }
    return 1
}

for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set value [expr {($revision >> $bit) & 1 ? "high" : "low"}]
    set other [expr {$value eq "high" ? "low" : "high"}]
    set own [$block findInst u_regs/u_revision_$bit/u_cell]
    set net [[$own findITerm [dict get $outputs $value]] getNet]
    if {$net eq "NULL"} {
        error "revision: u_regs/u_revision_$bit/u_cell drives no net"
    }
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            break
        }
    }
    if {$load eq ""} {
        error "revision: the net of u_regs/u_revision_$bit/u_cell has no load"
    }

    # the nearest free place in a row for both cells, from the load's corner
    lassign [$load getLocation] load_x load_y
    set best ""
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {abs([$bounds yMin] - $load_y) > $revision_window} {
            continue
        }
        set site [$row getSpacing]
        set first [expr {max(0, ($load_x - $revision_window - [$bounds xMin]) / $site)}]
        set last [expr {($load_x + $revision_window - [$bounds xMin]) / $site}]
        for {set index $first} {$index <= $last} {incr index} {
            set x [expr {[$bounds xMin] + $index * $site}]
            if {$x + $pair_width > [$bounds xMax]} {
                break
            }
            set cost [expr {abs($x - $load_x) + abs([$bounds yMin] - $load_y)}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                continue
            }
            set box [list $x [$bounds yMin] [expr {$x + $pair_width}] [$bounds yMax]]
            if {[revision_clear $box $keep_out]} {
                set best [list $cost $x [$bounds yMin] [$row getOrient] $box]
            }
        }
    }
    if {$best eq ""} {
        error "revision: no free place within [expr {$revision_window / $dbu}] um of the load of bit $bit"
    }
    lassign $best cost x y orient box
    lappend keep_out $box

    $own setOrient $orient
    $own setLocation $x $y
    $own setPlacementStatus FIRM
    set spare [odb::dbInst_create $block [dict get $masters $other] revision_${other}_$bit]
    $spare setOrient $orient
    $spare setLocation [expr {$x + [[$own getMaster] getWidth]}] $y
    $spare setPlacementStatus FIRM

    set_dont_touch [get_cells u_regs/u_revision_$bit/u_cell]
    set_dont_touch [get_cells revision_${other}_$bit]
    set_dont_touch [get_nets [$net getName]]
    if {![$own isDoNotTouch] || ![$spare isDoNotTouch] || ![$net isDoNotTouch]} {
        error "revision: bit $bit is not held by dont_touch"
    }
    puts [format "revision: bit %d %s at (%.2f, %.2f), %.2f um from %s" $bit $value \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}] [$load getName]]
}
global_connect
