# The SRAMs' Liberty gives *_BIST_EN no check, though the pin selects the BIST
# port's inputs and clock inside the macro and switches at the core clock as a
# BIST run starts and ends. Each pin is held to the largest setup (MEN,
# 0.974 ns) and hold (ADDR, 1.380 ns) that the views give any pin it selects,
# at any corner, against the clock of its port.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_bist_enables [get_pins -of_objects $srams -filter "name =~ *_BIST_EN"]
foreach pin $sram_bist_enables {
    set port_clock [get_pins [regsub {_BIST_EN$} [get_full_name $pin] _CLK]]
    set_data_check -rise_from $port_clock -to $pin -setup 0.974
    set_data_check -rise_from $port_clock -to $pin -hold 1.380
}
# A data check is timed against the edge that launches its data. These two
# move setup to the next edge and hold back to the launching one, which is how
# a register's own checks are timed, so no path gains or loses a cycle. Each
# enable is the output of a register on the SRAM's own clock, which own check
# bist-enable-timing shows by timing the path from it to every enable pin.
set_multicycle_path -setup 1 -through $sram_bist_enables
set_multicycle_path -hold -1 -through $sram_bist_enables
