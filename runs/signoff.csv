name,figure,value
cgra_tile,bench_ops_per_cycle,10.597
cgra_tile,bench_ops_per_cycle_chest,10.597
cgra_tile,bench_ops_per_cycle_fir,11.098
cgra_tile,bench_ops_per_cycle_sad,11
cgra_tile,cell_area_um2,8748.63
cgra_tile,core_area_um2,30728.3
cgra_tile,die_area_um2,30751
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,0
cgra_tile,hold_slack_ns,0.016196
cgra_tile,period_ns,1.111
cgra_tile,power_mw,117.181
cgra_tile,setup_slack_ns,0.03334
cgra_tile,synth_cells,56288
cgra_tile,timed_endpoints,37010
cgra_tile,wire_length_um,830596
cgra_tile_1ghz,bench_ops_per_cycle,10.597
cgra_tile_1ghz,bench_ops_per_cycle_chest,10.597
cgra_tile_1ghz,bench_ops_per_cycle_fir,11.098
cgra_tile_1ghz,bench_ops_per_cycle_sad,11
cgra_tile_1ghz,cell_area_um2,9549.2
cgra_tile_1ghz,core_area_um2,30728.3
cgra_tile_1ghz,die_area_um2,30751
cgra_tile_1ghz,excepted_endpoints,0
cgra_tile_1ghz,exceptions,0
cgra_tile_1ghz,hold_slack_ns,0.017584
cgra_tile_1ghz,period_ns,1
cgra_tile_1ghz,power_mw,132.507
cgra_tile_1ghz,setup_slack_ns,0.030257
cgra_tile_1ghz,synth_cells,57978
cgra_tile_1ghz,timed_endpoints,43568
cgra_tile_1ghz,wire_length_um,850269
cgra_tile_eco,bench_ops_per_cycle,10.597
cgra_tile_eco,bench_ops_per_cycle_chest,10.597
cgra_tile_eco,bench_ops_per_cycle_fir,11.098
cgra_tile_eco,bench_ops_per_cycle_sad,11
cgra_tile_eco,cell_area_um2,8746.15
cgra_tile_eco,core_area_um2,30728.3
cgra_tile_eco,die_area_um2,30751
cgra_tile_eco,excepted_endpoints,0
cgra_tile_eco,exceptions,0
cgra_tile_eco,hold_slack_ns,0.016135
cgra_tile_eco,period_ns,1.111
cgra_tile_eco,power_mw,117.167
cgra_tile_eco,setup_slack_ns,0.033799
cgra_tile_eco,synth_cells,56288
cgra_tile_eco,timed_endpoints,37010
cgra_tile_eco,wire_length_um,823026
cgra_tile_mfix,bench_ops_per_cycle,10.597
cgra_tile_mfix,bench_ops_per_cycle_chest,10.597
cgra_tile_mfix,bench_ops_per_cycle_fir,11.098
cgra_tile_mfix,bench_ops_per_cycle_sad,11
cgra_tile_mfix,cell_area_um2,8746.15
cgra_tile_mfix,core_area_um2,30728.3
cgra_tile_mfix,die_area_um2,30751
cgra_tile_mfix,excepted_endpoints,0
cgra_tile_mfix,exceptions,0
cgra_tile_mfix,hold_slack_ns,0.016257
cgra_tile_mfix,period_ns,1.111
cgra_tile_mfix,power_mw,117.173
cgra_tile_mfix,setup_slack_ns,0.033799
cgra_tile_mfix,synth_cells,56196
cgra_tile_mfix,timed_endpoints,37022
cgra_tile_mfix,wire_length_um,824239
cgra_tile_r1,bench_ops_per_cycle,6.503
cgra_tile_r1,bench_ops_per_cycle_chest,6.503
cgra_tile_r1,bench_ops_per_cycle_fir,7.176
cgra_tile_r1,bench_ops_per_cycle_sad,6.583
cgra_tile_r1,cell_area_um2,7061.34
cgra_tile_r1,core_area_um2,25825.2
cgra_tile_r1,die_area_um2,25840
cgra_tile_r1,excepted_endpoints,0
cgra_tile_r1,exceptions,0
cgra_tile_r1,hold_slack_ns,0.016639
cgra_tile_r1,period_ns,1.111
cgra_tile_r1,power_mw,95.2605
cgra_tile_r1,setup_slack_ns,0.014423
cgra_tile_r1,synth_cells,43953
cgra_tile_r1,timed_endpoints,32688
cgra_tile_r1,wire_length_um,569681
