# the fast corner's parasitics read at the slow corner
set parasitics [list . [string map {_slow.spef _fast.spef} [lindex $parasitics 1]]]
