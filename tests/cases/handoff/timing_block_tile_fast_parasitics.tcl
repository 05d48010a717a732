# the tiles' fast-corner parasitics read at the slow corner, the block's own as they are
set edited {}
foreach {instance file} $parasitics {
    if {$instance ne "."} {
        set file [string map {_slow.spef _fast.spef} $file]
    }
    lappend edited $instance $file
}
set parasitics $edited
