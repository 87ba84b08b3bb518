name,figure,value
sca_tile,bench_cycles,1235
sca_tile,cell_area_um2,5228.9
sca_tile,core_area_um2,8823.09
sca_tile,die_area_um2,9039.75
sca_tile,excepted_endpoints,0
sca_tile,exceptions,2
sca_tile,hold_slack_ns,0.009763
sca_tile,period_ns,0.9375
sca_tile,power_mw,15.2217
sca_tile,setup_slack_ns,0.037165
sca_tile,synth_cells,30964
sca_tile,timed_endpoints,25140
sca_tile,wire_length_um,208149
