name,figure,value
sca_tile,bench_cycles,1235
sca_tile,cell_area_um2,5259.55
sca_tile,core_area_um2,8468.06
sca_tile,die_area_um2,8680.35
sca_tile,excepted_endpoints,0
sca_tile,exceptions,2
sca_tile,hold_slack_ns,0.010208
sca_tile,period_ns,0.9375
sca_tile,power_mw,15.1783
sca_tile,setup_slack_ns,0.031759
sca_tile,synth_cells,30964
sca_tile,timed_endpoints,25556
sca_tile,wire_length_um,206939
sca_top,bench_cycles,1397
sca_top,bench_pe_count,48
sca_top,bench_peak_macs_per_cycle,48
sca_top,cell_area_um2,8635.92
sca_top,core_area_um2,111441
sca_top,die_area_um2,111441
sca_top,excepted_endpoints,1820
sca_top,exceptions,8
sca_top,hold_slack_ns,0.000199
sca_top,max_delays_ns,13.4375
sca_top,peak_macs_per_pe,1
sca_top,period_ns,0.9375
sca_top,power_mw,192.284
sca_top,setup_slack_ns,0.0841
sca_top,synth_cells,36684
sca_top,timed_endpoints,53234
sca_top,wire_length_um,1.0174e+06
