source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $level
write_verilog $::env(FLAT_NETLIST)
