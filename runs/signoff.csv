name,figure,value
sca_tile,bench_cycles,1235
sca_tile,cell_area_um2,5278.18
sca_tile,core_area_um2,8468.06
sca_tile,die_area_um2,8680.35
sca_tile,excepted_endpoints,0
sca_tile,exceptions,2
sca_tile,hold_slack_ns,0.008529
sca_tile,period_ns,0.9375
sca_tile,power_mw,15.5005
sca_tile,setup_slack_ns,0.020107
sca_tile,synth_cells,30964
sca_tile,timed_endpoints,25556
sca_tile,wire_length_um,206864
sca_top,bench_cycles,1397
sca_top,bench_pe_count,48
sca_top,bench_peak_macs_per_cycle,48
sca_top,cell_area_um2,8813.77
sca_top,core_area_um2,107823
sca_top,die_area_um2,107823
sca_top,excepted_endpoints,1820
sca_top,exceptions,8
sca_top,hold_slack_ns,0.013319
sca_top,max_delays_ns,13.4375
sca_top,peak_macs_per_pe,1
sca_top,period_ns,0.9375
sca_top,power_mw,194.422
sca_top,setup_slack_ns,0.08237
sca_top,synth_cells,36503
sca_top,timed_endpoints,53234
sca_top,wire_length_um,1.01058e+06
