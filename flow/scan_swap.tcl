# mux-D scan twins for every flop; the chains are stitched after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    # A synchronizer's first stage stays a plain flop, so that no chain
    # passes through it and it keeps a single reader.
    set name [$inst getName]
    if {[regexp {(^|/)stage1(\\?\[|\$|$)} [lindex [split $name /] end]]} {
        incr kept
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set orient [$inst getOrient]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}_scan"]
    odb::dbInst_destroy $inst
    $twin rename $name
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to their scan twins, $kept synchronizer first stages kept plain"
