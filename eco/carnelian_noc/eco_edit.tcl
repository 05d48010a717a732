# Revision register and spare groups of the block.
# REVISION (0x10FE) reads the tie cells' value and answers a write with READ_ONLY. The read answer register
# takes its new value in the cycle in which a block answer is loaded (phase[1]), so the patch selects in front
# of each response_data register, by that phase and the address decode:
#   D = (phase[1] & address == 0x10FE) ? (write ? READ_ONLY : revision) : D of release 1.0
# The old input, which arrives last, passes one a21o; the select and the answer are ready long before it.
source eco/spares.tcl
source eco/spare_targets.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set library sky130_fd_sc_hd__

# revision value, as the RTL sets it
set decoder $::env(ECO_DECODER_RTL)
set rtl [read [set channel [open $decoder]]]
close $channel
if {![regexp {REVISION_MAJOR\s*=\s*8'd(\d+)} $rtl -> major] || ![regexp {REVISION_MINOR\s*=\s*8'd(\d+)} $rtl -> minor]} {
    error "revision: no REVISION_MAJOR or REVISION_MINOR in $decoder"
}
set revision [expr {($major << 8) | $minor}]
set read_only 5
puts "revision: $major.$minor"

proc patch_cell {name cell} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${::library}$cell] $name]
    if {$inst eq "NULL"} {
        error "revision: cannot make $name"
    }
    lappend ::eco_new_cells $inst
    return $inst
}

proc patch_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    lappend ::eco_touched_nets $net
    return $net
}

proc register_output {register} {
    set inst [[ord::get_db_block] findInst $register]
    if {$inst eq "NULL"} {
        error "revision: no register $register"
    }
    set net [[$inst findITerm Q] getNet]
    if {[lsearch -exact $::eco_touched_nets $net] < 0} {
        lappend ::eco_touched_nets $net
    }
    return $net
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# address decode and select
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend address [register_output "u_cfg_decoder.access_address\\\[$bit\\\]\$_DFFE_PP_"]
}
set write [register_output "u_cfg_decoder.access_write\$_DFFE_PP_"]
set phase [register_output "u_cfg_decoder.phase\\\[1\\\]\$_DFF_P_"]

set zeros {}
set ones {}
for {set bit 0} {$bit < 16} {incr bit} {
    if {(0x10FE >> $bit) & 1} {
        lappend ones [lindex $address $bit]
    } else {
        lappend zeros [lindex $address $bit]
    }
}
set terms {}
foreach {kind group} [list nor4_1 [lrange $zeros 0 3] nor4_1 [lrange $zeros 4 7] and4_1 [lrange $ones 0 3] and4_1 [lrange $ones 4 7]] {
    set index [llength $terms]
    set inst [patch_cell eco_revision_decode_$index $kind]
    set net [patch_net eco_revision_decode_$index]
    foreach pin {A B C D} input $group {
        connect $inst $pin $input
    }
    connect $inst [expr {$kind eq "nor4_1" ? "Y" : "X"}] $net
    lappend terms $net
}
set hit [patch_cell eco_revision_hit and4_1]
set hit_net [patch_net eco_revision_hit]
foreach pin {A B C D} input $terms {
    connect $hit $pin $input
}
connect $hit X $hit_net
set select [patch_cell eco_revision_select and2_4]
set select_net [patch_net eco_revision_select]
connect $select A $hit_net
connect $select B $phase
connect $select X $select_net
set hold [patch_cell eco_revision_hold nand2_4]
set hold_net [patch_net eco_revision_hold]
connect $hold A $hit_net
connect $hold B $phase
connect $hold Y $hold_net
set write_buffer [patch_cell eco_revision_write buf_2]
set write_net [patch_net eco_revision_write]
connect $write_buffer A $write
connect $write_buffer X $write_net

set decode_cells $eco_new_cells

# one tie cell per bit, then the answer on a write or a read, then the multiplexer at the register
set bit_cells {}
for {set bit 0} {$bit < 16} {incr bit} {
    set first [llength $eco_new_cells]
    set tie [patch_cell "u_cfg_decoder.g_revision\\\[$bit\\\].u_tie" conb_1]
    set value_net [odb::dbNet_create $block "u_cfg_decoder.revision\\\[$bit\\\]"]
    lappend eco_touched_nets $value_net
    connect $tie [expr {($revision >> $bit) & 1 ? "HI" : "LO"}] $value_net
    $tie setDoNotTouch 1

    set answer_net [patch_net eco_revision_answer_$bit]
    if {($read_only >> $bit) & 1} {
        set answer [patch_cell eco_revision_answer_$bit or2_1]
        connect $answer A $write_net
        connect $answer B $value_net
    } else {
        set answer [patch_cell eco_revision_answer_$bit and2b_1]
        connect $answer A_N $write_net
        connect $answer B $value_net
    }
    connect $answer X $answer_net

    set register [$block findInst "u_cfg_decoder.response_data\\\[$bit\\\]\$_DFFE_PP_"]
    if {$register eq "NULL"} {
        error "revision: no register response_data\[$bit\]"
    }
    set data [$register findITerm D]
    set old_net [$data getNet]
    lappend eco_touched_nets $old_net
    set new_net [patch_net eco_revision_data_$bit]
    $data disconnect
    $data connect $new_net
    set take [patch_cell eco_revision_take_$bit and2_1]
    set take_net [patch_net eco_revision_take_$bit]
    connect $take A $answer_net
    connect $take B $select_net
    connect $take X $take_net
    set merge [patch_cell eco_revision_merge_$bit a21o_1]
    connect $merge A1 $old_net
    connect $merge A2 $hold_net
    connect $merge B1 $take_net
    connect $merge X $new_net
    lappend bit_cells $register [lrange $eco_new_cells $first end]
}

# each bit's cells stand beside its answer register, the decode beside the address registers
set dbu [$block getDbUnitsPerMicron]
foreach {register cells} $bit_cells {
    set box [$register getBBox]
    free_sites_place $cells [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
lassign [spare_centre {u_cfg_decoder.access_address* u_cfg_decoder.access_write* u_cfg_decoder.phase*}] x y count
puts "revision: decode at [format %.1f $x] [format %.1f $y], centre of $count registers"
free_sites_place $decode_cells $x $y

# spare groups: the egress FIFOs, the stream buffers' control, the configuration port, a grid over the rows
# between the macros, and more where a logic cell is still over 250 um from every group
set targets {}
for {set buffer 0} {$buffer < 8} {incr buffer} {
    lassign [spare_centre [list "g_buffer*$buffer*.u_fifo.*"]] x y
    lappend targets [list fifo$buffer $x $y]
    lassign [spare_centre [list "g_buffer*$buffer*.u_buffer.*"]] x y
    lappend targets [list buffer$buffer $x $y]
}
lassign [spare_centre {u_cfg_port.*}] x y
lappend targets [list port $x $y]
lassign [spare_centre {u_cfg_decoder.*}] x y
lappend targets [list decoder $x $y]
foreach point [spare_grid 8 8] {
    lassign $point name x y
    if {[free_sites_area $x $y 60 30] > 1000.0} {
        lappend targets $point
    }
}
lappend targets {*}[spare_cover $targets 250.0]

set spares [insert_spares $targets]
lappend eco_new_cells {*}$spares

# Each spare flip-flop joins the net_clk leaf with the nearest flip-flop, among leaves driven at strength 4 or
# more that clock no macro and no clock gate, so that the added wire costs the leaf little slew and the flop
# is clocked with the registers. A group far from every such leaf (in the channels between the tiles) keeps its
# gates alone.
set names {}
foreach inst $spares {
    dict set names $inst [$inst getName]
}
foreach net [spare_clocks $spares clkbuf_leaf_*_net_clk 30.0] {
    if {[lsearch -exact $eco_touched_nets $net] < 0} {
        lappend eco_touched_nets $net
    }
}
set kept {}
foreach inst $spares {
    if {[$block findInst [dict get $names $inst]] ne "NULL"} {
        lappend kept $inst
    } else {
        set index [lsearch -exact $eco_new_cells $inst]
        set eco_new_cells [lreplace $eco_new_cells $index $index]
    }
}
set spares $kept

# every spare and its tie net kept by later repairs and sweeps
foreach inst $spares {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]] && [lsearch -exact $eco_touched_nets $net] < 0} {
            lappend eco_touched_nets $net
            $net setDoNotTouch 1
        }
    }
}

# Slews of the patch's nets, which span the answer registers, are repaired with every start cell kept as it is;
# the buffers that the repair adds, and new cells that it resizes or moves, go into free sites where it put them.
set kept {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [lsearch -exact $eco_new_cells $inst] < 0} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The new tile views drive and load release 1.0's routed nets at the tile pins. The estimate from placement read
# 0.37 ns on one such net where the sign-off read 0.52 against 0.5, so those nets are judged first on the start's
# own extraction (written by release 1.0's flow from the start's database), with every other net held. Nets
# that the patch changed keep the estimate, as their extraction is stale.
estimate_parasitics -placement
if {[info exists ::env(ECO_START_SPEF)] && $::env(ECO_START_SPEF) ne ""} {
    if {![file exists $::env(ECO_START_SPEF)]} {
        error "eco: no start parasitics $::env(ECO_START_SPEF)"
    }
    set held {}
    set free 0
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set tile 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set tile 1
                break
            }
        }
        if {$tile && [lsearch -exact $eco_touched_nets $net] < 0} {
            incr free
        } else {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_START_SPEF)
    }
    puts "eco: [format %d $free] nets at the tile pins repaired on the start's extraction"
    repair_design -slew_margin 15
    foreach net $held {
        $net setDoNotTouch 0
    }
    estimate_parasitics -placement
}
repair_design -slew_margin 15
set added {}
set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend resized $inst
    }
}
foreach inst $kept {
    $inst setDoNotTouch 0
}
foreach inst [concat $resized $added] {
    lassign [$inst getLocation] x y
    free_sites_place [list $inst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    if {[lsearch -exact $eco_new_cells $inst] >= 0} {
        continue
    }
    lappend eco_new_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $eco_touched_nets $net] < 0} {
            lappend eco_touched_nets $net
        }
    }
}
puts "revision: [llength $added] buffers from the slew repair, [llength $resized] new cells resized or moved: [lmap inst $resized {$inst getName}]"
foreach inst $resized {
    if {[lsearch -exact $eco_new_cells $inst] < 0} {
        error "revision: the slew repair resized or moved start cell [$inst getName]"
    }
}
