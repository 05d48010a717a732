foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}
