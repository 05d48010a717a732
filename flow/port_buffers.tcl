# Port buffers stand at their pins.
# Global placement pulls each port buffer toward the cells behind it. In the tile they stood up to 500 um from
# their pins, which left input pins with up to 196 fF of wire inside the tile and output pins driven from afar;
# the block then saw slow edges on the links and buffered them in the channels between the tiles. Each buffer
# moves to its pin here, before the resizer, which then sizes it for the wire to the cells behind it, and
# detailed placement legalizes it beside the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved == 0} {
    error "port_buffers: no port buffer found"
}
puts "port_buffers: $moved port buffers moved to their pins"
