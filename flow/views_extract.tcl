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

# one nominal extraction, scaled in the capacitance unit of each corner's SPEF
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $views/${level}_nominal.spef
write_spef $nominal
foreach {corner scale} $::env(CAP_SCALES) {
    set in [open $nominal]
    set out [open $views/${level}_$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        puts "views: no *C_UNIT line in $nominal"
        exit 1
    }
    fcopy $in $out
    close $in
    close $out
}
file delete $nominal
