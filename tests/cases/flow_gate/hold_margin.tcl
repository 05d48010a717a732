# five nanoseconds of hold uncertainty leave every hold path short at the fast corner
set stream [open $::env(CASE_RESULTS)/$::env(CASE_STAGE).sdc a]
puts $stream {set_clock_uncertainty -hold 5.0 [all_clocks]}
close $stream
