# A diode beside each input port: the top reaches the block's inputs over
# long wires, and its antenna rule then counts the block's gates alone.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], [$box yMin]))}]
    # a bus bit's brackets would make the name read as a bus of the netlist, which parasitics then miss
    set cell [odb::dbInst_create $block $diode "port_diode_[string map {[ _ ] _} [$bterm getName]]"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr count
}
global_connect
detailed_placement
puts "route: $count diodes beside the input ports"
