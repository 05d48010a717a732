# every flip-flop becomes its mux-D scan twin, with its enable on scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} $master_name -> drive]} {
        if {[$master isSequential] && ![string match *dlclkp* $master_name]} {
            error "scan swap: [$inst getName] is a $master_name, which has no mux-D twin here"
        }
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive]
    set nets {}
    foreach pin {D CLK Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops"

# The flow leaves scan_en free for the sake of hold repair on the chains, but times only the functional
# constraints, where the enable's 3.6 ns input delay would ask setup repair at every SCE pin. Its setup belongs to
# shift mode, so the flow drops it. The sign-off constraints hold scan_en in each mode and do not read this.
set_false_path -setup -from [get_ports scan_en]
