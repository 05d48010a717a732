# every flip-flop becomes its mux-D scan twin, with its enable on scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} $master_name -> drive]} {
        if {[regexp {__(s?e?df|dl[rx])} $master_name]} {
            error "scan swap: [$inst getName] is a $master_name, which has no mux-D twin here"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops"
