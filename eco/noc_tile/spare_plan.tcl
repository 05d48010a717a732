# spare groups of the tile: a 4 x 5 grid over the core, and one group at the centre of the select registers,
# of each ingress lane, of the configuration registers and of the in-flight counters
source eco/spares.tcl
source eco/spare_targets.tcl

set spare_targets [spare_grid 4 5]
foreach {name patterns} {
    select {u_registers.select_* u_registers.selected*}
    ingress0 {g_ingress*0*.u_ingress.*}
    ingress1 {g_ingress*1*.u_ingress.*}
    registers {u_registers.preload* u_registers.request_* u_registers.response* u_registers.error*}
    inflight {u_crossbar.inflight*}
} {
    lassign [spare_centre $patterns] x y count
    puts "spares: $name at [format %.1f $x] [format %.1f $y], centre of $count registers"
    lappend spare_targets [list $name $x $y]
}

set spare_cells [insert_spares $spare_targets]

# the tie nets and every spare are kept by repairs and sweeps
set spare_nets {}
foreach inst $spare_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]] && [lsearch -exact $spare_nets $net] < 0} {
            lappend spare_nets $net
            $net setDoNotTouch 1
        }
    }
}

puts "spares: [llength $spare_cells] cells in [llength $spare_targets] groups"
