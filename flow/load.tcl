set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(LIB_$corner) {
        read_liberty -corner $corner $lib
    }
}
