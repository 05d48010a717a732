source flow/noc_tile/global_place_done.tcl

# spare groups, legalised with the rest
source eco/noc_tile/spare_plan.tcl
