# net_clk's budgets counted from a register inside a tile, as flat timing's reading would pick it
set tile_constraints [file dirname $constraints]/noc_tile/noc_tile.func.sdc
set channel [open $tile_constraints r]
set text [read $channel]
close $channel
if {![regexp {\n\s+net_clk \{([^\}]+)\}} $text -> register]} {
    error "no reference register of net_clk in $tile_constraints"
}
set channel [open $constraints r]
set text [read $channel]
close $channel
if {![regsub {\n(\s+net_clk )\{[^\}]+\}} $text "\n\\1{u_tile_nw/$register}" text]} {
    error "no reference register of net_clk in $constraints"
}
set constraints $out/tile_register.sdc
set channel [open $constraints w]
puts -nonewline $channel $text
close $channel
