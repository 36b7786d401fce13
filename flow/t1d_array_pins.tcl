# codestream, AHB-Lite, clocks, resets and test on the west edge, coefficients on the east
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {round([$die dy] / 2.0 / $dbu / 0.42) * 0.42}]
place_pin -pin_name clk_core -layer Metal3 -location [list 0 $middle] -force_to_die_boundary

set_io_pin_constraint -region left:* -pin_names [port_names {cs_* ahb_* clk_ahb rst_core_n rst_ahb_n scan_* test_mode}]
set_io_pin_constraint -region right:* -pin_names [port_names {coef_*}]
place_pins -hor_layers {Metal3} -ver_layers {Metal2} -min_distance 2 -min_distance_in_tracks
