# every other cell removed, taps kept
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 2 == 0} {
        odb::dbInst_destroy $inst
    }
}
