set level $::env(LEVEL)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_db $::env(RESULTS)/$::env(VIEWS_SOURCE).odb
file mkdir $views

# netlist without the cells that have no signal pins (fill and taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$level.v

if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# extracted as sign-off and the lane's timing views extract, with the LEF's cut
# resistances and each corner's capacitance scale
source flow/extract.tcl
extract_corners $views/$level $::env(VIEW_CORNERS)
