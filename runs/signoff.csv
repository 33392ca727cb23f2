name,figure,value
txg,bench_beat_rate_pct,85.3
txg,bench_first_beat_cycles,11
txg,bench_lane_rule_rate_pct,100.6
txg,bench_lanes_first_beat_cycles,14
txg,cell_area_um2,13469.4
txg,core_area_um2,56671.3
txg,die_area_um2,58789.2
txg,excepted_endpoints,156
txg,exceptions,14
txg,hold_slack_ns,0.009133
txg,max_delays_ns,0.7111
txg,period_ns,0.7111
txg,power_mw,171.43
txg,setup_slack_ns,0.008896
txg,synth_cells,72283
txg,timed_endpoints,77704
txg,wire_length_um,1.05941e+06
