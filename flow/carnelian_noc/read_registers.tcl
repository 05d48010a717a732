# read registers beside their SRAM's dout1 pins
# dout1 may drive 27.6 fF, so the one cell on each bit's net, its read register or the buffer that timing-driven
# placement put in front of it, is moved just outside the pin before repair, and detailed placement then finds it
# a legal place nearby.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(3.0 * $dbu)}]
set moved 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $sram} continue
            set load
        }]
        if {[llength $loads] != 1} {
            error "read registers: [$sram getName] [[$iterm getMTerm] getName] drives [llength $loads] cells"
        }
        set register [[lindex $loads 0] getInst]
        lassign [$iterm getAvgXY] found x y
        set height [[$register getMaster] getHeight]
        if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
            set y [expr {[$box yMax] + $clearance}]
        } else {
            set y [expr {[$box yMin] - $clearance - $height}]
        }
        $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
        $register setPlacementStatus PLACED
        incr moved
    }
}
puts "read registers: $moved cells moved beside dout1"
