source flow/load.tcl
read_def $::env(BASE_DEF)
write_db $results/base.odb
write_verilog $results/base.v
source flow/extract.tcl
extract_corners $results/base {slow fast}
