lassign $argv lef_file tables tolerance case
set failures {}

proc fail {line} {
    lappend ::failures $line
}

proc finish {} {
    foreach line $::failures {
        puts "lef pins $::design: FAIL, $line"
    }
    if {[llength $::failures]} {
        puts "lef pins $::design: FAIL, [llength $::failures] items"
        exit 1
    }
    puts "lef pins $::design: PASS"
    exit 0
}

set design [file rootname [file tail $lef_file]]
foreach edge {north east south west} {
    set file [format $tables $edge]
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {![file readable $lef_file]} {
    fail "missing file $lef_file"
}
if {[llength $failures]} {
    finish
}

set channel [open $lef_file r]
set lef [read $channel]
close $channel
set table_text {}
foreach edge {north east south west} {
    set channel [open [format $tables $edge] r]
    dict set table_text $edge [read $channel]
    close $channel
}

# A self-test case is sourced here, and may edit the text of the abstract or of the tables.
if {$case ne ""} {
    source $case
}

# pin order tables: order, pin, layer, offset from the edge's start
set rows {}
dict for {edge text} $table_text {
    set last -1.0
    set expected 1
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 4 || ![string is integer -strict [lindex $line 0]] || ![string is double -strict [lindex $line 3]]} {
            fail "unparsed line '$line' in the $edge table"
            continue
        }
        lassign $line order name layer offset
        if {$order != $expected} {
            fail "$edge table: row $name is number $order, expected $expected"
        }
        if {$offset < $last} {
            fail "$edge table: $name at $offset lies before the row above it at $last"
        }
        set expected [expr {$order + 1}]
        set last $offset
        dict lappend rows $name [list $edge $layer $offset]
    }
}

# abstract: size, then each pin's shapes
if {![regexp "\nMACRO $design\n" $lef]} {
    fail "no macro $design in $lef_file"
    finish
}
if {![regexp {\n\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;} $lef -> width height]} {
    fail "no SIZE in $lef_file"
    finish
}
if {[regexp {\n\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;} $lef -> origin_x origin_y] && ($origin_x != 0 || $origin_y != 0)} {
    fail "ORIGIN $origin_x $origin_y, where the tables count from the lower left corner at 0 0"
    finish
}

# The shape is on an edge where it reaches the outline, and its offset runs from that edge's start.
proc edge_of {x1 y1 x2 y2} {
    set near 0.0005
    if {abs($y2 - $::height) < $near} {
        return [list north [expr {($x1 + $x2) / 2.0}]]
    } elseif {abs($y1) < $near} {
        return [list south [expr {($x1 + $x2) / 2.0}]]
    } elseif {abs($x2 - $::width) < $near} {
        return [list east [expr {$::height - ($y1 + $y2) / 2.0}]]
    } elseif {abs($x1) < $near} {
        return [list west [expr {$::height - ($y1 + $y2) / 2.0}]]
    }
    return {}
}

set shapes {}
set supplies 0
set largest 0.0
set pin ""
set layer ""
set in_port 0
foreach line [split $lef \n] {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$pin eq ""} {
        if {$keyword eq "PIN"} {
            set pin [string map {\\ ""} [lindex $words 1]]
            set use SIGNAL
            set pin_shapes {}
        }
        continue
    }
    if {$keyword eq "END" && [string map {\\ ""} [lindex $words 1]] eq $pin} {
        if {$use in {POWER GROUND}} {
            incr supplies
        } elseif {![llength $pin_shapes]} {
            fail "pin $pin has no shape"
        } else {
            dict set shapes $pin $pin_shapes
        }
        set pin ""
        continue
    }
    if {$keyword eq "USE"} {
        set use [string trimright [lindex $words 1] ";"]
    } elseif {$keyword eq "PORT"} {
        set in_port 1
    } elseif {$in_port && $keyword eq "END"} {
        set in_port 0
    } elseif {$in_port && $keyword eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$in_port && $keyword eq "RECT"} {
        if {![regexp {RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> x1 y1 x2 y2]} {
            fail "pin $pin: unparsed line '[string trim $line]'"
            continue
        }
        lappend pin_shapes [list $layer $x1 $y1 $x2 $y2]
    } elseif {$in_port && $keyword ni {CLASS WIDTH}} {
        fail "pin $pin: unparsed line '[string trim $line]'"
    }
}

# every pin of the abstract against the tables
dict for {name pin_shapes} $shapes {
    if {![dict exists $rows $name]} {
        fail "pin $name is in the abstract but in no pin order table"
        continue
    }
    set listed [dict get $rows $name]
    foreach shape $pin_shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 < -0.0005 || $y1 < -0.0005 || $x2 > $width + 0.0005 || $y2 > $height + 0.0005} {
            fail "pin $name: shape on $layer at ($x1 $y1) ($x2 $y2) reaches past the outline"
            continue
        }
        set place [edge_of $x1 $y1 $x2 $y2]
        if {![llength $place]} {
            fail "pin $name: shape on $layer at ($x1 $y1) ($x2 $y2) is on no edge"
            continue
        }
        lassign $place edge offset
        set match -1
        set index 0
        foreach row $listed {
            lassign $row row_edge row_layer row_offset
            if {$row_edge eq $edge && $row_layer eq $layer && abs($row_offset - $offset) <= $tolerance} {
                set match $index
                break
            }
            incr index
        }
        if {$match < 0} {
            set rows_text [join [lmap row $listed {join $row " "}] ", "]
            fail [format "pin %s: %s edge, %s, offset %.4f um, where the tables give %s" $name $edge $layer $offset $rows_text]
            continue
        }
        set largest [expr {max($largest, abs([lindex $listed $match 2] - $offset))}]
        set listed [lreplace $listed $match $match]
    }
    foreach row $listed {
        fail "pin $name: the tables give [join $row " "], which no shape of the abstract matches"
    }
}
dict for {name listed} $rows {
    if {![dict exists $shapes $name]} {
        fail "pin $name is in the [lindex $listed 0 0] table but not in the abstract"
    }
}

puts [format "lef pins %s: %d signal pins and %d supply pins in the abstract, %d pins in the tables, offsets within %.4f um (tolerance %s um)" \
    $design [dict size $shapes] $supplies [dict size $rows] $largest $tolerance]
finish
