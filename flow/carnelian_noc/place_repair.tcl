# setup repair with ideal clocks, so that placed timing shows what the netlist and floorplan allow
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
