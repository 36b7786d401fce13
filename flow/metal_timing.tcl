set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner alone, as sign-off loads it
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
define_corners $corner
foreach lib $::env(LIB_$corner) {
    read_liberty -corner $corner $lib
}
read_db $::env(TIMING_ODB)
read_spef -corner $corner $::env(TIMING_SPEF)

# The port budgets count from the register nearest this corner's mean
# arrival, so one mode's constraints are read once, at this corner alone.
set ::clock_tree_built 1
set ::port_budget_corner $corner
source flow/port_budgets.tcl
read_sdc constraints/$::env(LEVEL)_$mode.sdc

set out [open $::env(TIMING_OUT) w]
puts $out "SESSION $mode $corner"

# clocks, and whether any is generated
foreach clock [all_clocks] {
    puts $out [format "CLOCK %s %s %s" [get_name $clock] [get_property $clock period] [get_property $clock is_generated]]
}

proc path_line {tag check pin path} {
    return [format "%s %s %s %s %s %.4f %s %s" $tag $check $::mode $::corner $pin [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the worst path of the mode at this corner
foreach {kind check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        error "metal timing: no constrained $check path in $mode at $corner"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    puts $out [path_line WORST $check - $worst]
}

# the worst path to each end point through each pin of the patch
set in [open $::env(PATCH_PINS)]
set patch_pins [split [string trim [read $in]] \n]
close $in
if {![llength $patch_pins]} {
    error "metal timing: $::env(PATCH_PINS) lists no pin"
}

# drivers that the extraction leaves bare, which a patch net must not have
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
        dict set bare $driver 1
    }
}

foreach line $patch_pins {
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "metal timing: no pin $name in the layout"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[dict exists $bare [get_full_name $driver]]} {
            error "metal timing: the net of patch pin $name has no parasitics in $::env(TIMING_SPEF)"
        }
    }
    if {[lindex $line 1] eq "constant"} {
        puts $out "CONSTANT $mode $corner $name"
        continue
    }
    foreach {kind check} {max setup min hold} {
        set paths [find_timing_paths -through $pin -path_delay $kind -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $paths]} {
            puts $out "NONE $check $mode $corner $name"
        }
        foreach path $paths {
            puts $out [path_line PATH $check $name $path]
        }
    }
}
puts $out "END"
close $out
