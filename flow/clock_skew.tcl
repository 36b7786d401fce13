source flow/load.tcl
foreach name {SKEW_DB SKEW_SPEF MODE_SDC} {
    if {![file readable $::env($name)]} {
        error "clock skew: cannot read $name $::env($name)"
    }
}
# a bound of none reports the spreads without a verdict
set bound $::env(SKEW_BOUND)
if {$bound ne "none" && (![string is double -strict $bound] || $bound <= 0)} {
    error "clock skew: the bound '$bound' is no time in ns"
}
set clock_name [expr {[info exists ::env(SKEW_CLOCK)] ? $::env(SKEW_CLOCK) : "clk_core"}]
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef -corner slow $::env(SKEW_SPEF)
set_propagated_clock [all_clocks]

# A stale or foreign extraction leaves nets without parasitics, which would
# time them as bare pins, so the check stops on any driver that has a load and
# no parasitics. The spare cells' open outputs have none by design.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "clock skew: no count of unannotated drivers in the report:\n$annotation"
}
set listed 0
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr listed
    # an input port drives its net as a pin does
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        set ports [get_ports -quiet -of_objects $net]
    } elseif {[llength [set port [get_ports -quiet $name]]]} {
        set net [get_nets -quiet $name]
        set ports {}
    } else {
        error "clock skew: the annotation report names $name, which is neither pin nor port"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength $ports] > 0} {
        lappend loaded $name
    }
}
if {$listed != $count + $partial} {
    error "clock skew: the annotation report counts [expr {$count + $partial}] drivers and lists $listed"
}
if {$partial > 0 || [llength $loaded]} {
    error "clock skew: [expr {$partial + [llength $loaded]}] drivers of loaded nets lack parasitics in $::env(SKEW_SPEF), such as [lindex $loaded 0]"
}

# gated when a clock gate's output lies on the way to the clock's port, free
# when the way reaches that port without one, other for another clock's port
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {[$bterm getName] ne $::clock_name} {
                    return other
                }
                return [expr {$gated ? "gated" : "free"}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else { continue } }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp "\\($::clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

set block [ord::get_db_block]
set groups [dict create gated {} free {}]
set failures {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    set clock [$inst findITerm CLK]
    set name "[$inst getName]/CLK"
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        lappend failures "$name has no clock net"
        continue
    }
    set source [clock_source $clock]
    if {$source eq "other"} {
        continue
    }
    if {$source eq ""} {
        lappend failures "$name: its clock traces to neither the port nor a clock gate"
        continue
    }
    set time [arrival [get_pins $name]]
    if {$time eq ""} {
        lappend failures "$name has no arrival of $clock_name"
        continue
    }
    dict lappend groups $source [list $time $name]
}
if {[llength $failures]} {
    error "clock skew: [llength $failures] flip-flops not measured, the first: [lindex $failures 0]"
}
dict set groups all [concat [dict get $groups gated] [dict get $groups free]]

set out [open $::env(SKEW_OUT) w]
set lines [list "$clock_name arrival at the slow corner, midway between early and late, in ns" \
    "database $::env(SKEW_DB)" "extraction $::env(SKEW_SPEF)" "mode $::env(MODE_SDC)" "" \
    [format "%-6s %6s %8s %8s %8s %8s  %-s" group flops earliest mean latest spread "earliest and latest flip-flop"]]
foreach group {gated free all} {
    set flops [lsort -real -index 0 [dict get $groups $group]]
    if {![llength $flops] && $group eq "all"} {
        close $out
        error "clock skew: no flip-flop of $clock_name found"
    }
    if {![llength $flops]} {
        lappend lines [format "%-6s %6d" $group 0]
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / [llength $flops]}]
    lassign [lindex $flops 0] earliest first
    lassign [lindex $flops end] latest last
    dict set spreads $group [expr {$latest - $earliest}]
    lappend lines [format "%-6s %6d %8.3f %8.3f %8.3f %8.3f  %s, %s" $group [llength $flops] $earliest $mean $latest \
        [expr {$latest - $earliest}] $first $last]
}
set skew [dict get $spreads all]
if {$bound eq "none"} {
    set verdict REPORT
    lappend lines "" [format "skew over all flip-flops %.3f ns, no bound" $skew]
} else {
    set verdict [expr {$skew <= $bound ? "PASS" : "FAIL"}]
    lappend lines "" [format "skew over all flip-flops %.3f ns, bound %.3f ns: %s" $skew $bound $verdict]
}
foreach line $lines {
    puts $out $line
    puts $line
}
close $out
if {$verdict eq "FAIL"} {
    exit 1
}
