source flow/load.tcl
read_db $::env(REVISION_ODB)
source flow/revision_ties.tcl
