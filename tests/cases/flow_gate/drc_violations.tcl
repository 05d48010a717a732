read_db $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb
write_db $::env(CASE_RESULTS)/5_route.odb
if {$::env(CASE_STAGE) ne "5_route"} {
    file rename $::env(CASE_RESULTS)/$::env(CASE_STAGE).sdc $::env(CASE_RESULTS)/5_route.sdc
    file delete $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb
}

# two violations, written as the detailed router reports them
set stream [open $::env(CASE_REPORTS)/5_route_drc.rpt w]
puts $stream "violation type: Metal Spacing"
puts $stream "\tsrcs: net:net_a net:net_b"
puts $stream "\tbbox = (111.8700, 83.0450) - (112.0200, 83.2150) on Layer li1"
puts $stream "violation type: Short"
puts $stream "\tsrcs: net:net_a net:net_c"
puts $stream "\tbbox = (120.1450, 79.5200) - (120.4350, 79.6150) on Layer met1"
close $stream
