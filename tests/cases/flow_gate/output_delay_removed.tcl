set path $::env(CASE_RESULTS)/$::env(CASE_STAGE).sdc
set stream [open $path]
set lines [split [read $stream] \n]
close $stream
set stream [open $path w]
foreach line $lines {
    if {[string match {set_output_delay*egress_valid\[0\]*} $line]} continue
    puts $stream $line
}
close $stream
