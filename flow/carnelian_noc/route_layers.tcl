# less room on the lower layers, which the cells' pins crowd
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.05

source [file dirname [info script]]/padding.tcl
