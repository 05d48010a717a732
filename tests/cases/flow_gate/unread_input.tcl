read_db $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb
set block [ord::get_db_block]

# an input port whose loads are cut drives nothing, and the tile lists no unread inputs
set port [$block findBTerm {inner_x_rx_data[0]}]
set net [$port getNet]
foreach iterm [$net getITerms] {
    puts "cut [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName]"
    $iterm disconnect
}

write_db $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb
