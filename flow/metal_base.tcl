source flow/load.tcl
read_def $::env(BASE_DEF)
write_db $results/base.odb
write_def $results/6_final.def
if {![info exists ::env(BASE_ONLY)]} {
    write_verilog $results/base.v
    source flow/extract.tcl
    extract_corners $results/base {slow fast}
}
