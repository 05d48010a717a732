foreach inst [$block getInsts] {
    if {[string match u_registers.error* [$inst getName]]} {
        set logic [[$inst findITerm Q] getNet]
        break
    }
}
set spare [$block findInst spare_g00_11_sdfxtp_1]
$spare setDoNotTouch 0
set data [$spare findITerm D]
[$data getNet] setDoNotTouch 0
$data disconnect
$data connect $logic
