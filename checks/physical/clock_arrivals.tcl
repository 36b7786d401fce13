source checks/physical/flat_load.tcl
set corner $::env(CORNER)
set out [open $::env(OUT) w]

# each arrival is midway between the early and late edge, as the port budgets count it
proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

set missing 0
foreach clock [lmap item [all_clocks] { get_name $item }] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set time [arrival $pin $clock]
        if {$time eq ""} {
            incr missing
            continue
        }
        puts $out "flop $clock [get_full_name $pin] $time"
    }
}

# SRAM clock pins, found by their masters in the database
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/$name"]
        set time [arrival $pin clk_core]
        if {$time eq ""} {
            incr missing
            continue
        }
        puts $out "sram clk_core [get_full_name $pin] $time"
    }
}
puts $out "missing $missing"
close $out
