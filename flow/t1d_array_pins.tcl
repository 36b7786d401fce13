# codestream, AHB-Lite, clocks, resets and test on the west edge, coefficients on the east
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Each clock pin is as tall as the trunk's Metal3 wire, and other pins keep four
# tracks off it, so the wide wire has room where it leaves the pin.
set clock_pin_size {0.72 0.4}
set clock_pin_clearance 1.68

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {round([$die dy] / 2.0 / $dbu / 0.42) * 0.42}]
place_pin -pin_name clk_core -layer Metal3 -location [list 0 $middle] -pin_size $clock_pin_size -force_to_die_boundary

set_io_pin_constraint -region left:* -pin_names [port_names {cs_* ahb_* clk_ahb rst_core_n rst_ahb_n scan_* test_mode}]
set_io_pin_constraint -region right:* -pin_names [port_names {coef_*}]
place_pins -hor_layers {Metal3} -ver_layers {Metal2} -min_distance 2 -min_distance_in_tracks \
    -exclude left:[expr {$middle - $clock_pin_clearance}]-[expr {$middle + $clock_pin_clearance}]

# clk_ahb stays where the first pass put it, near its registers, and the
# other pins are placed again around it
set box [[lindex [[[ord::get_db_block] findBTerm clk_ahb] getBPins] 0] getBBox]
set ahb [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $dbu / 0.42) * 0.42}]
place_pin -pin_name clk_ahb -layer Metal3 -location [list 0 $ahb] -pin_size $clock_pin_size -force_to_die_boundary
place_pins -hor_layers {Metal3} -ver_layers {Metal2} -min_distance 2 -min_distance_in_tracks \
    -exclude left:[expr {$ahb - $clock_pin_clearance}]-[expr {$ahb + $clock_pin_clearance}]
