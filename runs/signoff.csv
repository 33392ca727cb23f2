name,figure,value
txg,bench_beat_rate_pct,100
txg,bench_first_beat_cycles,12
txg,cell_area_um2,17378.3
txg,core_area_um2,62900.4
txg,die_area_um2,65130.8
txg,excepted_endpoints,156
txg,exceptions,14
txg,hold_slack_ns,0.005111
txg,max_delays_ns,0.7111
txg,period_ns,0.7111
txg,power_mw,184.814
txg,setup_slack_ns,0.013376
txg,synth_cells,94653
txg,timed_endpoints,82614
txg,wire_length_um,1.34821e+06
