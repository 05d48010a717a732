# Block wire values for the estimates, fitted by least squares to the sign-off extraction of the block at e0ed795
# (maximum-RC rules at slow, minimum-RC at fast), in kohm and pF per um of global route, and per cut. The router
# moves about half of each direction's wires between its two layers (met1 and met3, met2 and met4), so a layer's
# resistance here is that of the mix the router made of it, not the layer's own. Global routes run 17% longer
# than the routed wires, which the capacitance absorbs. li1 carries no signal, so its values come from the rules'
# tables. The tile keeps the platform's values (run record Wire RC against the sign-off extraction).

# layer resistance and capacitance by corner
set wire_values {
    slow {li1 9.098e-2 1.389e-4 met1 9.214e-4 1.623e-4 met2 8.879e-4 1.511e-4
          met3 8.667e-4 1.549e-4 met4 6.510e-4 1.347e-4 met5 2.35e-5 1.110e-4}
    fast {li1 5.114e-2 1.174e-4 met1 5.279e-4 1.401e-4 met2 5.110e-4 1.234e-4
          met3 4.906e-4 1.332e-4 met4 3.672e-4 1.105e-4 met5 1.40e-5 9.19e-5}
}

# signal wires before global routing, per um of Steiner tree with the cuts folded in
set signal_values {slow {1.133e-3 1.794e-4} fast {7.18e-4 1.512e-4}}

# The sign-off sets these cut resistances itself at both corners. via3 and via4 are 9 and 65 times the
# platform's values.
set cut_values {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}

foreach corner {slow fast} {
    foreach {layer resistance capacitance} [dict get $wire_values $corner] {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {cut resistance} $cut_values {
        set_layer_rc -corner $corner -via $cut -resistance $resistance
    }
    lassign [dict get $signal_values $corner] resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance $capacitance
    set_wire_rc -corner $corner -clock -layer met3
}
