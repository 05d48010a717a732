foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {[$die xMin] + 5 * $dbu}] $y
        break
    }
}
