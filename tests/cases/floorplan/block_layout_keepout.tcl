foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMin] &&
                [$area yMin] <= [$box yMax] && [$area yMax] >= [$box yMin]} {
                odb::dbBlockage_destroy $blockage
            }
        }
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            odb::dbBox_destroy $halo
        }
        puts "keep-outs of [$inst getName] removed"
        break
    }
}
