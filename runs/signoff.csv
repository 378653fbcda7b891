name,figure,value
network_complex,bench_cycles,6061
network_complex,bench_flits_per_tile_cycle,7
network_complex,bench_window_from_ns,1781
network_complex,bench_window_to_ns,3664
network_complex,cell_area_um2,6311.61
network_complex,core_area_um2,117407
network_complex,die_area_um2,117407
network_complex,excepted_endpoints,1252
network_complex,exceptions,15
network_complex,hold_slack_ns,0.002329
network_complex,max_delays_ns,5.4
network_complex,period_ns,1
network_complex,power_mw,343.521
network_complex,setup_slack_ns,0.009332
network_complex,synth_cells,21711
network_complex,timed_endpoints,42020
network_complex,wire_length_um,1.20796e+06
router_tile,bench_cycles,6061
router_tile,bench_flits_per_tile_cycle,7
router_tile,bench_window_from_ns,1781
router_tile,bench_window_to_ns,3664
router_tile,cell_area_um2,4933.11
router_tile,core_area_um2,8893.22
router_tile,die_area_um2,9341.35
router_tile,excepted_endpoints,2704
router_tile,exceptions,8
router_tile,hold_slack_ns,0.004126
router_tile,max_delays_ns,1
router_tile,period_ns,1
router_tile,power_mw,23.0309
router_tile,setup_slack_ns,0.005434
router_tile,synth_cells,30409
router_tile,timed_endpoints,22416
router_tile,wire_length_um,203705
