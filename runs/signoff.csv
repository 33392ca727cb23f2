name,figure,value
txg,bench_beat_rate_pct,85.9
txg,bench_first_beat_cycles,12
txg,bench_lane_rule_rate_pct,100.5
txg,bench_lanes_first_beat_cycles,14
txg,cell_area_um2,13224.9
txg,core_area_um2,56671.3
txg,die_area_um2,58789.2
txg,excepted_endpoints,156
txg,exceptions,14
txg,hold_slack_ns,0.007147
txg,max_delays_ns,0.7111
txg,period_ns,0.7111
txg,power_mw,171.075
txg,setup_slack_ns,0.011616
txg,synth_cells,70702
txg,timed_endpoints,77704
txg,wire_length_um,1.03893e+06
