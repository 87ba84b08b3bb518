name,figure,value
sca_tile,bench_cycles,1235
sca_tile,cell_area_um2,5204.9
sca_tile,core_area_um2,8328.1
sca_tile,die_area_um2,8538.63
sca_tile,excepted_endpoints,0
sca_tile,exceptions,2
sca_tile,hold_slack_ns,0.009592
sca_tile,period_ns,0.9375
sca_tile,power_mw,15.2197
sca_tile,setup_slack_ns,0.027927
sca_tile,synth_cells,30357
sca_tile,timed_endpoints,25244
sca_tile,wire_length_um,207580
sca_tile_1200,bench_cycles,1235
sca_tile_1200,cell_area_um2,5165.18
sca_tile_1200,core_area_um2,8189.29
sca_tile_1200,die_area_um2,8398.08
sca_tile_1200,excepted_endpoints,0
sca_tile_1200,exceptions,2
sca_tile_1200,hold_slack_ns,0.009983
sca_tile_1200,period_ns,0.8333
sca_tile_1200,power_mw,17.1134
sca_tile_1200,setup_slack_ns,0.021357
sca_tile_1200,synth_cells,29019
sca_tile_1200,timed_endpoints,25300
sca_tile_1200,wire_length_um,202232
sca_top,bench_cycles,1398
sca_top,bench_pe_count,48
sca_top,bench_peak_macs_per_cycle,48
sca_top,cell_area_um2,7919.58
sca_top,core_area_um2,106392
sca_top,die_area_um2,106392
sca_top,excepted_endpoints,1820
sca_top,exceptions,8
sca_top,hold_slack_ns,0.005566
sca_top,max_delays_ns,13.4375
sca_top,peak_macs_per_pe,1
sca_top,period_ns,0.9375
sca_top,power_mw,187.532
sca_top,setup_slack_ns,0.106429
sca_top,synth_cells,35892
sca_top,timed_endpoints,61814
sca_top,wire_length_um,1.01426e+06
sca_top_1200,bench_cycles,1398
sca_top_1200,bench_pe_count,48
sca_top_1200,bench_peak_macs_per_cycle,48
sca_top_1200,cell_area_um2,7974.76
sca_top_1200,core_area_um2,104970
sca_top_1200,die_area_um2,104970
sca_top_1200,excepted_endpoints,1820
sca_top_1200,exceptions,8
sca_top_1200,hold_slack_ns,0.005163
sca_top_1200,max_delays_ns,13.3333
sca_top_1200,peak_macs_per_pe,1
sca_top_1200,period_ns,0.8333
sca_top_1200,power_mw,208.483
sca_top_1200,setup_slack_ns,0.082176
sca_top_1200,synth_cells,35880
sca_top_1200,timed_endpoints,61814
sca_top_1200,wire_length_um,1.00574e+06
sca_top_eco,bench_cycles,1398
sca_top_eco,bench_pe_count,48
sca_top_eco,bench_peak_macs_per_cycle,48
sca_top_eco,cell_area_um2,8163.24
sca_top_eco,core_area_um2,106392
sca_top_eco,die_area_um2,106392
sca_top_eco,excepted_endpoints,1820
sca_top_eco,exceptions,8
sca_top_eco,hold_slack_ns,0.011527
sca_top_eco,max_delays_ns,13.4375
sca_top_eco,peak_macs_per_pe,1
sca_top_eco,period_ns,0.9375
sca_top_eco,power_mw,187.838
sca_top_eco,setup_slack_ns,0.092635
sca_top_eco,synth_cells,35892
sca_top_eco,timed_endpoints,61814
sca_top_eco,wire_length_um,1.01688e+06
