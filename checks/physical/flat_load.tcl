foreach path [concat $::env(LEFS) $::env(LIBS) $::env(LANE_NETLIST) $::env(ARRAY_NETLIST) $::env(LANE_SPEF) $::env(ARRAY_SPEF) $::env(MODE_SDC)] {
    if {![file isfile $path]} {
        puts "flat design: missing file $path"
        exit 1
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(ARRAY_NETLIST)
link_design -hier t1d_array

# each lane's nets under its instance, then the top's own
set netlist [open $::env(ARRAY_NETLIST)]
set lanes [regexp -all -inline -line {^\s*t1d_lane\s+(\S+)\s*\(} [read $netlist]]
close $netlist
set lanes [lmap {line name} $lanes { set name }]
if {[llength $lanes] != $::env(LANES)} {
    puts "flat design: [llength $lanes] lane instances, not $::env(LANES)"
    exit 1
}
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}
read_spef $::env(ARRAY_SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
# the lanes' SRAM checks, which the array's own constraints cannot name
source constraints/t1d_lane_srams.sdc
set_propagated_clock [all_clocks]
