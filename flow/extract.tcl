# cut resistances as the technology LEF states them
proc lef_cut_resistances {path} {
    set in [open $path]
    set text [read $in]
    close $in
    set found {}
    set layer ""
    set cut 0
    foreach line [split $text \n] {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && ![dict exists $found $layer]} {
            dict set found $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    if {![dict size $found]} {
        error "extract: no cut layer with a resistance in $path"
    }
    return $found
}

# The platform's RC script gives each cut a tenth of the kit's resistance,
# which hid 0.08 ns of clock skew at the fast corner. Sign-off extracts with
# the LEF's cuts and the nominal rules, and scales the capacitance of each
# corner (CORNER_CAP_SCALES). Each corner's SPEF carries that factor in its
# capacitance unit. Returns the files in the order of the corners.
proc extract_corners {stem corners} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistances $::env(TECH_LEF)] {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    set in [open $stem.spef]
    set text [read $in]
    close $in
    file delete $stem.spef
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "extract: $stem.spef has no capacitance unit of 1 PF to scale"
    }
    set files {}
    foreach corner $corners {
        set out [open ${stem}_$corner.spef w]
        puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $::env(CORNER_CAP_SCALES) $corner] PF"] $text]
        close $out
        lappend files ${stem}_$corner.spef
    }
    return $files
}
