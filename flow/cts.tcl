source flow/load.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(ROUTING)
set_dont_use $::env(LAYOUT_DONT_USE)
set block [ord::get_db_block]

# The SRAMs' clock pins leave the tree while it is built and hang on an early
# branch at its root afterwards: their read path is up to 5.6 ns and their
# address and data hold up to 1.08 ns, so they are clocked ahead of the flops.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none -max_skew $::env(CLOCK_MAX_SKEW)

set early {}
foreach {iterm net} $sram_pins {
    $iterm connect $net
    dict lappend early [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set branches {}
dict for {name pins} $early {
    lappend branches [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] -buffer_name sram_clock -net_name sram_clock]
}

# Where the branch leads by less than the target, the flops' tree starts a
# delay cell later, behind the same root.
source flow/clock_report.tcl
set ::clock_tree_built 1
for {set round 0} {[llength $branches] && $round < 4} {incr round} {
    estimate_parasitics -placement
    lassign [sram_clock_leads] flops leads
    set least [tcl::mathfunc::min {*}[dict values $leads]]
    puts [format "cts: the SRAM clocks lead the flops by %.3f ns" $least]
    if {$least >= $::env(SRAM_CLOCK_LEAD)} {
        break
    }
    foreach branch $branches {
        set root [[[$branch findITerm A] getNet] getName]
        set others {}
        foreach pin [get_pins -of_objects [get_nets $root] -filter "direction == input"] {
            if {[get_cells -of_objects $pin] ni $branches} {
                lappend others [get_full_name $pin]
            }
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $others] -buffer_name flop_clock_delay -net_name flop_clock_delay
    }
}

# Trunks from the root down to the last buffers above the leaves are drawn at
# twice the minimum width; the nets into register and SRAM pins are not.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential])} {
            set leaf 1
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "cts: $trunks trunk nets at twice the minimum width"

# port budgets now count from the mean arrival at the registers
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report.tcl
write_clock_report $results/4_cts_clock.txt
source flow/checks.tcl
write_db $results/4_cts.odb
write_def $results/4_cts.def
