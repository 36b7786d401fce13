# four lanes stacked north to south at one x, all R0, with plain channels between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach index {0 1 2 3} y $lane_ys {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL"} {
        error "floorplan: no lane u_lane$index"
    }
    place_macro -macro_name u_lane$index -location [list $lane_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# the channels stay free of cells, and carry only wires
set halo $::env(MACRO_HALO)
set lane_width [expr {double([[[$block findInst u_lane0] getMaster] getWidth]) / $dbu}]
set lane_height [expr {double([[[$block findInst u_lane0] getMaster] getHeight]) / $dbu}]
foreach upper [lrange $lane_ys 0 2] lower [lrange $lane_ys 1 3] {
    create_blockage -region [list [expr {$lane_x - $halo}] [expr {$lower + $lane_height}] [expr {$lane_x + $lane_width + $halo}] $upper]
}
