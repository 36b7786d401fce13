# Stitches the scan flops of each clock into chains by location, after the first
# global placement. Each chain takes a band of rows, runs east through its upper
# half and back west through its lower half, so it starts and ends near the
# west edge where the scan ports are. The spare flops join the chains when
# they are inserted, after the timing-driven placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port that reaches a pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# serpentine order over columns of this width
set column [expr {20 * $dbu}]
proc serpentine {members column descending} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set index [expr {$x / $column}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $key $inst]
    }
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer $order -index 0 $sorted]
    return [lmap item $sorted { lindex $item 2 }]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# each chain's clock and flops in order, which the spare flops join later
set scan_order {}
set record [open $results/scan_chains.txt w]
foreach {clock chains} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} {
        error "scan: no flops on $clock"
    }
    set members [lsort -integer -decreasing -index 2 [dict get $flops $clock]]
    set count [llength $members]
    set bands [llength $chains]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$count * $band / $bands}]
        set last [expr {$count * ($band + 1) / $bands - 1}]
        set middle [expr {($first + $last + 1) / 2}]
        set order [concat \
            [serpentine [lrange $members $first [expr {$middle - 1}]] $column 0] \
            [serpentine [lrange $members $middle $last] $column 1]]

        set chain [lindex $chains $band]
        set net [port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [output_net $block [$inst findITerm Q] "[$inst getName]_scan_q"]
        }

        # the scan output leaves its tie cell for the last flop
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set readers 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr readers
                }
            }
            if {$readers == 0} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }

        dict set scan_order $chain [list $clock [lmap inst $order { $inst getName }]]
        puts $record "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
        foreach inst $order {
            puts $record "  [$inst getName]"
        }
        puts "scan: chain $chain on $clock, [llength $order] flops"
    }
}
close $record
