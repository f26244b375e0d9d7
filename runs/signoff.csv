name,figure,value
cgra_tile,bench_ops_per_cycle,10.597
cgra_tile,bench_ops_per_cycle_chest,10.597
cgra_tile,bench_ops_per_cycle_fir,11.098
cgra_tile,bench_ops_per_cycle_sad,11
cgra_tile,cell_area_um2,8530.38
cgra_tile,core_area_um2,30728.3
cgra_tile,die_area_um2,30751
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,2
cgra_tile,hold_slack_ns,0.017354
cgra_tile,period_ns,1.111
cgra_tile,power_mw,116.873
cgra_tile,setup_slack_ns,0.034375
cgra_tile,synth_cells,54948
cgra_tile,timed_endpoints,25418
cgra_tile,wire_length_um,738900
cgra_tile_1ghz,bench_ops_per_cycle,10.597
cgra_tile_1ghz,bench_ops_per_cycle_chest,10.597
cgra_tile_1ghz,bench_ops_per_cycle_fir,11.098
cgra_tile_1ghz,bench_ops_per_cycle_sad,11
cgra_tile_1ghz,cell_area_um2,9420.49
cgra_tile_1ghz,core_area_um2,30728.3
cgra_tile_1ghz,die_area_um2,30751
cgra_tile_1ghz,excepted_endpoints,0
cgra_tile_1ghz,exceptions,2
cgra_tile_1ghz,hold_slack_ns,0.00527
cgra_tile_1ghz,period_ns,1
cgra_tile_1ghz,power_mw,131.998
cgra_tile_1ghz,setup_slack_ns,0.022791
cgra_tile_1ghz,synth_cells,58078
cgra_tile_1ghz,timed_endpoints,29790
cgra_tile_1ghz,wire_length_um,839072
cgra_tile_eco,bench_ops_per_cycle,10.597
cgra_tile_eco,bench_ops_per_cycle_chest,10.597
cgra_tile_eco,bench_ops_per_cycle_fir,11.098
cgra_tile_eco,bench_ops_per_cycle_sad,11
cgra_tile_eco,cell_area_um2,8528.6
cgra_tile_eco,core_area_um2,30728.3
cgra_tile_eco,die_area_um2,30751
cgra_tile_eco,excepted_endpoints,0
cgra_tile_eco,exceptions,2
cgra_tile_eco,hold_slack_ns,0.017354
cgra_tile_eco,period_ns,1.111
cgra_tile_eco,power_mw,116.858
cgra_tile_eco,setup_slack_ns,0.034657
cgra_tile_eco,synth_cells,54948
cgra_tile_eco,timed_endpoints,25418
cgra_tile_eco,wire_length_um,731502
cgra_tile_mfix,bench_ops_per_cycle,10.597
cgra_tile_mfix,bench_ops_per_cycle_chest,10.597
cgra_tile_mfix,bench_ops_per_cycle_fir,11.098
cgra_tile_mfix,bench_ops_per_cycle_sad,11
cgra_tile_mfix,cell_area_um2,8528.6
cgra_tile_mfix,core_area_um2,30728.3
cgra_tile_mfix,die_area_um2,30751
cgra_tile_mfix,excepted_endpoints,0
cgra_tile_mfix,exceptions,2
cgra_tile_mfix,hold_slack_ns,0.017354
cgra_tile_mfix,period_ns,1.111
cgra_tile_mfix,power_mw,116.863
cgra_tile_mfix,setup_slack_ns,0.034655
cgra_tile_mfix,synth_cells,55681
cgra_tile_mfix,timed_endpoints,25426
cgra_tile_mfix,wire_length_um,732696
cgra_tile_r1,bench_ops_per_cycle,6.503
cgra_tile_r1,bench_ops_per_cycle_chest,6.503
cgra_tile_r1,bench_ops_per_cycle_fir,7.176
cgra_tile_r1,bench_ops_per_cycle_sad,6.583
cgra_tile_r1,cell_area_um2,7004.12
cgra_tile_r1,core_area_um2,25825.2
cgra_tile_r1,die_area_um2,25840
cgra_tile_r1,excepted_endpoints,0
cgra_tile_r1,exceptions,2
cgra_tile_r1,hold_slack_ns,0.017518
cgra_tile_r1,period_ns,1.111
cgra_tile_r1,power_mw,94.9918
cgra_tile_r1,setup_slack_ns,0.027414
cgra_tile_r1,synth_cells,44366
cgra_tile_r1,timed_endpoints,22438
cgra_tile_r1,wire_length_um,571671
