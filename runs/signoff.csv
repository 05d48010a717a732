name,figure,value
carnelian_noc,bench_lane_rate_permille,1000
carnelian_noc,cell_area_um2,383305
carnelian_noc,core_area_um2,6.26427e+06
carnelian_noc,die_area_um2,6.39391e+06
carnelian_noc,excepted_endpoints,13873
carnelian_noc,exceptions,21
carnelian_noc,hold_slack_ns,0.053345
carnelian_noc,max_delays_ns,9.09
carnelian_noc,period_ns,9.09
carnelian_noc,power_mw,306.228
carnelian_noc,setup_slack_ns,0.300202
carnelian_noc,synth_cells,16822
carnelian_noc,timed_endpoints,32332
carnelian_noc,wire_length_um,4.19647e+06
carnelian_noc_1_1,bench_lane_rate_permille,1000
carnelian_noc_1_1,cell_area_um2,391478
carnelian_noc_1_1,core_area_um2,6.26427e+06
carnelian_noc_1_1,die_area_um2,6.39391e+06
carnelian_noc_1_1,excepted_endpoints,13873
carnelian_noc_1_1,exceptions,21
carnelian_noc_1_1,hold_slack_ns,0.053327
carnelian_noc_1_1,max_delays_ns,9.09
carnelian_noc_1_1,period_ns,9.09
carnelian_noc_1_1,power_mw,307.92
carnelian_noc_1_1,setup_slack_ns,0.239594
carnelian_noc_1_1,synth_cells,16729
carnelian_noc_1_1,timed_endpoints,32332
carnelian_noc_1_1,wire_length_um,4.20878e+06
carnelian_noc_1_2,bench_lane_rate_permille,1000
carnelian_noc_1_2,cell_area_um2,391478
carnelian_noc_1_2,core_area_um2,6.26427e+06
carnelian_noc_1_2,die_area_um2,6.39391e+06
carnelian_noc_1_2,excepted_endpoints,13873
carnelian_noc_1_2,exceptions,21
carnelian_noc_1_2,hold_slack_ns,0.053268
carnelian_noc_1_2,max_delays_ns,9.09
carnelian_noc_1_2,period_ns,9.09
carnelian_noc_1_2,power_mw,307.921
carnelian_noc_1_2,setup_slack_ns,0.239594
carnelian_noc_1_2,synth_cells,16902
carnelian_noc_1_2,timed_endpoints,32332
carnelian_noc_1_2,wire_length_um,4.20921e+06
noc_tile,bench_lane_rate_permille,1000
noc_tile,cell_area_um2,211543
noc_tile,core_area_um2,314320
noc_tile,die_area_um2,325651
noc_tile,excepted_endpoints,1504
noc_tile,exceptions,12
noc_tile,hold_slack_ns,0.144165
noc_tile,max_delays_ns,9.09
noc_tile,period_ns,9.09
noc_tile,power_mw,32.457
noc_tile,setup_slack_ns,0.345493
noc_tile,synth_cells,18184
noc_tile,timed_endpoints,11682
noc_tile,wire_length_um,1.61077e+06
noc_tile_1_1,bench_lane_rate_permille,1000
noc_tile_1_1,cell_area_um2,211095
noc_tile_1_1,core_area_um2,314320
noc_tile_1_1,die_area_um2,325651
noc_tile_1_1,excepted_endpoints,1504
noc_tile_1_1,exceptions,12
noc_tile_1_1,hold_slack_ns,0.119911
noc_tile_1_1,max_delays_ns,9.09
noc_tile_1_1,period_ns,9.09
noc_tile_1_1,power_mw,32.9191
noc_tile_1_1,setup_slack_ns,0.277477
noc_tile_1_1,synth_cells,18184
noc_tile_1_1,timed_endpoints,11682
noc_tile_1_1,wire_length_um,1.60709e+06
noc_tile_1_2,bench_lane_rate_permille,1000
noc_tile_1_2,cell_area_um2,211095
noc_tile_1_2,core_area_um2,314320
noc_tile_1_2,die_area_um2,325651
noc_tile_1_2,excepted_endpoints,1504
noc_tile_1_2,exceptions,12
noc_tile_1_2,hold_slack_ns,0.119911
noc_tile_1_2,max_delays_ns,9.09
noc_tile_1_2,period_ns,9.09
noc_tile_1_2,power_mw,32.9191
noc_tile_1_2,setup_slack_ns,0.277477
noc_tile_1_2,synth_cells,18184
noc_tile_1_2,timed_endpoints,11682
noc_tile_1_2,wire_length_um,1.60709e+06
