set stream [open $::env(CASE_RESULTS)/$::env(CASE_STAGE).sdc a]
puts $stream {set_false_path -from [get_ports no_such_port]}
close $stream
