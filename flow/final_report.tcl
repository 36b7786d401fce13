source flow/load.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
source flow/port_budgets.tcl

foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final_$corner.spef
}
read_sdc $::env(SDC)
source flow/report.tcl
