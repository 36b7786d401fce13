# the four SRAMs in a row along the north edge, pins facing south towards the
# logic, in data-flow order from west to east with equal gaps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach unit {u_cw0 u_cw1 u_state u_mag} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|/)$unit\(/|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAMs found for $unit"
    }
    lappend srams [lindex $found 0]
}

set total 0
foreach inst $srams {
    incr total [[$inst getMaster] getWidth]
}
set gap [expr {([$core dx] - $total) / ([llength $srams] + 1)}]
set x [expr {[$core xMin] + $gap}]
foreach inst $srams {
    set master [$inst getMaster]
    set left [expr {round($x / $dbu / 0.48) * 0.48}]
    set bottom [expr {double([$core yMax] - [$master getHeight]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] + $gap}]
}
