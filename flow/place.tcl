source flow/load.tcl
read_db $results/2_floorplan.odb
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(ROUTING)
set_dont_use $::env(LAYOUT_DONT_USE)

# a first placement by wire length gives the scan order
global_placement -density $::env(PLACE_DENSITY) -skip_io
source flow/scan_stitch.tcl

# A buffer at every port that switches. The flow holds test_mode by case
# analysis, which buffer_ports skips, so it gets its buffer by hand.
buffer_ports
set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$test_mode getName]] -buffer_name test_mode_buffer -net_name test_mode_buffered

# Each asynchronous reset that reaches many flops gets a balanced buffer tree
# from the tree builder, not a chain of repair buffers: in scan shift it
# runs from the port, within one core period.
set block [ord::get_db_block]
set resets {}
foreach net [$block getNets] {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr count
        }
    }
    if {$count >= $::env(RESET_TREE_FANOUT)} {
        lappend resets [$net getName]
    }
}
estimate_parasitics -placement
foreach reset $resets {
    clock_tree_synthesis -clk_nets $reset -sink_clustering_size 8 -no_timing
}
foreach inst [$block getInsts] {
    foreach reset $resets {
        if {[string match "clkbuf_*_$reset" [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}
puts "place: buffer trees on [llength $resets] resets"
# the tree builder leaves the clocks propagated, and the clock tree is still to come
unset_propagated_clock [all_clocks]

# then by timing, with the chains in
global_placement -density $::env(PLACE_DENSITY) -timing_driven -incremental
# the metal revision cells, at the array alone
if {[$block findInst u_regs/u_revision_0/u_cell] ne "NULL"} {
    source flow/revision_ties.tcl
}
estimate_parasitics -placement
source flow/spares.tcl
# repair skips a net held by case analysis, and test_mode reaches every clock gate and reset bypass
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
source flow/report.tcl
source flow/checks.tcl
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
