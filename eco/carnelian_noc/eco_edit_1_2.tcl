# Release 1.2 on release 1.1's block, in metal alone: the configuration port answers a request held through its
# reset, and REVISION reads the RTL's value. Every cell stays where it is. The repair takes spare gates of the
# group beside the port, and each bit of the revision moves its net to the other output of its own tie cell.
#
# A request held through the reset leaves it in RELEASE, as before, and is answered in the first cycle out of it:
#   held = rst_n & in_reset & state[1] & cfg_req
#   cfg_ack D = old D | held
#   the read data's hold term and network-ready term are forced low while held, so every cfg_rdata register
#   loads 1 as it does for an access that a network reset met
# The state machine is unchanged. The instances named below are release 1.0's synthesis and repair, which release
# 1.1 kept; each is checked against the cell and connections that the repair expects. The group's a21oi, with A2
# high and B1 low, serves as an inverter, and its o21ai, with A2 low, as a NAND gate.
set block [ord::get_db_block]
set db [ord::get_db]
set library sky130_fd_sc_hd__
set eco_touched_nets {}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_touched_nets $net] < 0} {
        lappend ::eco_touched_nets $net
    }
}

proc start_inst {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco 1.2: no instance $name"
    }
    set found [[$inst getMaster] getName]
    if {$found ne "$::library$master"} {
        error "eco 1.2: $name is $found, not $master"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco 1.2: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc same_net {inst pin net what} {
    if {[pin_net $inst $pin] ne $net} {
        error "eco 1.2: [$inst getName]/$pin is not on $what"
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco_1_2_$name]
    if {$net eq "NULL"} {
        error "eco 1.2: cannot make net eco_1_2_$name"
    }
    touch $net
    return $net
}

# the driver's output moves to a new net, which the caller then gives to the spare gate that takes its place
proc move_output {inst pin name} {
    set old [pin_net $inst $pin]
    set net [new_net $name]
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
    touch $old
    return [list $old $net]
}

# spare gates: a free one of the master, from the first of the given groups that has one
set spare_used {}

proc spare_free {inst} {
    set group [lindex [split [$inst getName] _] 1]
    set low [[ord::get_db_block] findNet spare_${group}_low]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT" && $net ne $low} {
            return 0
        }
        if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc spare {master groups} {
    foreach group $groups {
        set index 0
        while {[set inst [[ord::get_db_block] findInst spare_${group}_${index}_$master]] ne "NULL" || $index < 16} {
            if {$inst ne "NULL" && [lsearch -exact $::spare_used $inst] < 0 && [spare_free $inst]} {
                lappend ::spare_used $inst
                return $inst
            }
            incr index
        }
    }
    error "eco 1.2: no free spare $master in groups $groups"
}

# the group's tie cell gives the constant one
proc spare_high {inst} {
    set group [lindex [split [$inst getName] _] 1]
    set tie [[ord::get_db_block] findInst spare_${group}_tie]
    if {$tie eq "NULL"} {
        error "eco 1.2: no tie cell in spare group $group"
    }
    set high [$tie findITerm HI]
    if {[$high getNet] eq "NULL"} {
        $high connect [new_net ${group}_high]
    }
    return [$high getNet]
}

# gate inputs and output: {pin net ...}
proc gate {master name connections {groups port}} {
    set inst [spare $master $groups]
    foreach {pin net} $connections {
        connect $inst $pin $net
    }
    puts "eco 1.2: $name on [$inst getName]"
    return $inst
}

# state, acknowledge and resets of the port
set state_high [start_inst "u_cfg_port.state\\\[1\\\]\$_DFFE_PP_" sdfxtp_1]
set acknowledge [start_inst "u_cfg_port.cfg_ack\$_DFFE_PP_" sdfxtp_4]
set in_reset [start_inst "u_cfg_port.in_reset\$_DFF_P_" sdfxtp_1]
set state_1 [pin_net $state_high Q]
set in_reset_now [pin_net $in_reset Q]
set reset_inverter [start_inst rebuffer11032 inv_2]
same_net $reset_inverter Y [pin_net $in_reset D] "in_reset's D"
set reset_copy [start_inst _17715_ inv_2]
same_net $reset_copy A [pin_net $in_reset D] "in_reset's D"
set port_rst_n [pin_net $reset_copy Y]

# cfg_req after its input buffer
set request_port [$block findBTerm cfg_req]
if {$request_port eq "NULL"} {
    error "eco 1.2: no port cfg_req"
}
set request_buffer [start_inst input1418 buf_4]
same_net $request_buffer A [$request_port getNet] "cfg_req"
set request [pin_net $request_buffer X]

# network ready, the read data's network-ready term and its hold term
set ready_buffer [start_inst rebuffer22711 buf_2]
set ready [pin_net $ready_buffer X]
set aborted_inverter [start_inst _17718_ inv_6]
same_net $aborted_inverter A $ready "network ready"
set upper_load [start_inst _17774_ or3_4]
same_net $upper_load A $ready "network ready"
set hold_inverter [start_inst _17723_ inv_4]
set hold_gate [start_inst _17722_ and2_0]
same_net $hold_inverter A [pin_net $hold_gate X] "the read data's hold term"

# the D logic of cfg_ack
set acknowledge_logic [start_inst _24685_ a32o_1]
same_net $acknowledge_logic X [pin_net $acknowledge D] "cfg_ack's D"

# held and its complement
set held_state [new_net held_state_n]
gate nand2_2 "held state" [list A $state_1 B $in_reset_now Y $held_state]
set held_request [new_net held_request_n]
gate nand2_2 "held request" [list A $request B $port_rst_n Y $held_request]
set held [new_net held]
gate nor2_2 held [list A $held_state B $held_request Y $held]
set held_n [new_net held_n]
gate inv_2 "held, inverted" [list A $held Y $held_n]

# The network-ready term drives 18 loads, which an inv_6 drove, so its inverter keeps the first stage and a
# buffer the last. The upper half's term takes the gated ready itself.
lassign [move_output $aborted_inverter Y aborted_old] aborted aborted_old
set ready_kept [new_net ready_kept]
gate nor2_2 "network ready kept" [list A $aborted_old B $held Y $ready_kept]
connect $upper_load A $ready_kept
set aborted_gate [new_net aborted_gate]
gate inv_2 "network ready term" [list A $ready_kept Y $aborted_gate]
gate buf_4 "network ready term, buffered" [list A $aborted_gate X $aborted]

# the hold term's inverted copy is forced high while held
lassign [move_output $hold_inverter Y hold_n_old] hold_n hold_n_old
set selector [gate mux2_2 "hold term" [list A0 $hold_n_old S $held X $hold_n]]
connect $selector A1 [spare_high $selector]

# cfg_ack D = old D | held
lassign [move_output $acknowledge_logic X acknowledge_next_old] acknowledge_next acknowledge_next_old
set acknowledge_next_old_n [new_net acknowledge_next_old_n]
set inverter [gate a21oi_2 "cfg_ack's old D, inverted" [list A1 $acknowledge_next_old Y $acknowledge_next_old_n]]
connect $inverter A2 [spare_high $inverter]
gate o21ai_2 "cfg_ack's D" [list A1 $acknowledge_next_old_n B1 $held_n Y $acknowledge_next]

# each old driver now drives its spare gate alone
foreach net [list $aborted_old $hold_n_old $acknowledge_next_old] {
    if {[llength [$net getITerms]] != 2} {
        error "eco 1.2: [$net getName] has other loads than its spare gate"
    }
}

# revision: each bit whose value changes moves its net to the other output of its own tie cell
set rtl [read [set channel [open $::env(ECO_DECODER_RTL)]]]
close $channel
if {![regexp {REVISION_MAJOR\s*=\s*8'd(\d+)} $rtl -> major] || ![regexp {REVISION_MINOR\s*=\s*8'd(\d+)} $rtl -> minor]} {
    error "eco 1.2: no REVISION_MAJOR or REVISION_MINOR in $::env(ECO_DECODER_RTL)"
}
set revision [expr {($major << 8) | $minor}]
set moved 0
for {set bit 0} {$bit < 16} {incr bit} {
    set tie [$block findInst "u_cfg_decoder.g_revision\\\[$bit\\\].u_tie"]
    if {$tie eq "NULL"} {
        error "eco 1.2: no tie cell for revision bit $bit"
    }
    set high [$tie findITerm HI]
    set low [$tie findITerm LO]
    if {[$high getNet] ne "NULL" && [$low getNet] ne "NULL"} {
        error "eco 1.2: both outputs of revision bit $bit's tie cell are connected"
    }
    set wanted [expr {($revision >> $bit) & 1 ? $high : $low}]
    set other [expr {($revision >> $bit) & 1 ? $low : $high}]
    if {[$wanted getNet] ne "NULL"} {
        continue
    }
    set net [$other getNet]
    if {$net eq "NULL"} {
        error "eco 1.2: revision bit $bit's tie cell drives nothing"
    }
    $other disconnect
    $wanted connect $net
    touch $net
    incr moved
    puts "eco 1.2: revision bit $bit from [[$wanted getMTerm] getName]"
}
puts "eco 1.2: revision $major.$minor, $moved bits moved, [llength $spare_used] spare gates used, [llength $eco_touched_nets] nets to route"
