foreach inst [$block getInsts] {
    if {[string match u_registers.error* [$inst getName]]} {
        set logic [[$inst findITerm Q] getNet]
        break
    }
}
set data [[$block findInst spare_g00_11_sdfxtp_1] findITerm D]
$data disconnect
$data connect $logic
