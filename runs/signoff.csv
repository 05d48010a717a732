name,figure,value
noc_tile,cell_area_um2,270462
noc_tile,core_area_um2,547287
noc_tile,die_area_um2,562207
noc_tile,excepted_endpoints,1504
noc_tile,exceptions,12
noc_tile,hold_slack_ns,0.125489
noc_tile,max_delays_ns,9.09
noc_tile,period_ns,9.09
noc_tile,power_mw,31.3944
noc_tile,setup_slack_ns,0.067065
noc_tile,synth_cells,24420
noc_tile,timed_endpoints,13322
noc_tile,wire_length_um,2.65362e+06
