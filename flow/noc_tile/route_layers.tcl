# less room on the lower layers, which the cells' pins crowd
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

source [file dirname [info script]]/padding.tcl
