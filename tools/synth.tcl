# gatesyn script: reads its settings from the environment that tools.mk exports
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)

# registers keep their names and stay, so that the equivalence and rtl checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# each unit stays a module of its own, so its cells can be counted
set_keep_hierarchy -all -across

set_dont_use $::env(DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $box
}
# bits of unpacked arrays are named as the sign-off's RTL reader names them
read_rtl -arrays bits -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(SYNTH_FILES)

read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate > $out/estimate.txt
