# the tile's parasitics without their last quarter of nets
set source [lindex $parasitics 1]
set channel [open $source r]
set text [read $channel]
close $channel
set cut [string first "\n*D_NET" $text [expr {[string length $text] * 3 / 4}]]
set copy $out/short.spef
set channel [open $copy w]
puts $channel [string range $text 0 $cut]
close $channel
set parasitics [list . $copy]
