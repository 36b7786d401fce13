# a stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply
set block [ord::get_db_block]
set misses {}

# An input that the logic never reads counts as an endpoint once its delay has
# a reference pin; it is noted, not failed.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set unread {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {![string match "  *" $line] || $name eq ""} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        lappend unread $name
    } else {
        lappend unconstrained $name
    }
}
if {[llength $unread]} {
    puts "checks: [llength $unread] inputs are read by nothing, such as [lindex $unread 0]"
}
if {[llength $unconstrained]} {
    lappend misses "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend misses "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "macro $name is not inside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend misses "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend misses "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend misses "$unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        lappend misses "the grid of $net is not connected"
    }
}

if {[llength $misses]} {
    error "checks: [join $misses {; }]"
}
puts "checks: constraints cover every endpoint, macros are legal, supplies are connected"
