# spare groups of the tile, laid into the routed release 1.0 tile (a trial that did not route clean)
source eco/noc_tile/spare_plan.tcl
set eco_new_cells $spare_cells
set eco_touched_nets $spare_nets
