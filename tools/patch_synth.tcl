# synthesis script: maps a metal patch onto the spare cells' kinds alone
read_liberty $::env(PATCH_LIB)
set bar {}
foreach cell [get_lib_cells *] {
    if {[lsearch -exact $::env(PATCH_CELLS) [get_name $cell]] < 0} {
        lappend bar [get_name $cell]
    }
}
set_dont_use $bar
set_port_buffer -none
read_rtl -top patch $::env(PATCH_RTL)
synthesize -goal area
write_netlist -flat -noattr $::env(PATCH_OUT)
report_cell_usage
