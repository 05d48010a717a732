set results $::env(SCAN_SHIFT_RESULTS)
set stage ""
foreach candidate {6_final 5_route 5_1_grt 4_cts 3_place} {
    if {[file exists $results/$candidate.odb]} {
        set stage $candidate
        break
    }
}
if {$stage eq ""} {
    puts "scan shift netlist: no layout database in $results"
    exit 2
}
read_db $results/$stage.odb

# cells without signal pins (taps, fill, decaps) have no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
puts "scan shift netlist: $stage.odb written to $::env(SCAN_SHIFT_NETLIST)"
