# how far the SRAMs' clock pins lead the mean arrival at the flops, at the slow corner
proc sram_clock_leads {} {
    set flops [mean_clock_arrival clk_core slow]
    set leads {}
    foreach pin [get_pins -hierarchical -filter "name =~ *_CLK" *] {
        if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
        if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
            error "clock report: no clk_core arrival at [get_full_name $pin]"
        }
        dict set leads [get_full_name $pin] [expr {$flops - ($early + $late) / 2}]
    }
    return [list $flops $leads]
}

proc write_clock_report {file} {
    lassign [sram_clock_leads] flops leads
    set out [open $file w]
    puts $out [format "clk_core mean arrival at the flops (slow): %.3f ns" $flops]
    dict for {pin lead} $leads {
        puts $out [format "%-32s leads the flops by %.3f ns" $pin $lead]
    }
    close $out
}
