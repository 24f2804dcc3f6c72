name,figure,value
ifs,bench_cycles_per_pair,1141.6
ifs,bench_lanes,4
ifs,cell_area_um2,6364.61
ifs,core_area_um2,26271.1
ifs,die_area_um2,32277.1
ifs,excepted_endpoints,613
ifs,exceptions,20
ifs,hold_slack_ns,0.007841
ifs,max_delays_ns,11
ifs,pair_cycles_at_4_lanes,1141.6
ifs,period_ns,1
ifs,power_mw,76.0518
ifs,setup_slack_ns,0.093808
ifs,synth_cells,36806
ifs,timed_endpoints,28281
ifs,wire_length_um,324484
ifs_1g2,bench_cycles_per_pair,1141.6
ifs_1g2,bench_lanes,4
ifs_1g2,cell_area_um2,6588.38
ifs_1g2,core_area_um2,26271.1
ifs_1g2,die_area_um2,32277.1
ifs_1g2,excepted_endpoints,613
ifs_1g2,exceptions,20
ifs_1g2,hold_slack_ns,0.010433
ifs_1g2,max_delays_ns,11
ifs_1g2,pair_cycles_at_4_lanes,1141.6
ifs_1g2,period_ns,0.8333
ifs_1g2,power_mw,83.667
ifs_1g2,setup_slack_ns,0.033967
ifs_1g2,synth_cells,39087
ifs_1g2,timed_endpoints,28281
ifs_1g2,wire_length_um,332912
ifs_eco1,bench_cycles_per_pair,1141.6
ifs_eco1,bench_lanes,4
ifs_eco1,cell_area_um2,6366.63
ifs_eco1,core_area_um2,26271.1
ifs_eco1,die_area_um2,32277.1
ifs_eco1,excepted_endpoints,613
ifs_eco1,exceptions,20
ifs_eco1,hold_slack_ns,0.007841
ifs_eco1,max_delays_ns,11
ifs_eco1,pair_cycles_at_4_lanes,1141.6
ifs_eco1,period_ns,1
ifs_eco1,power_mw,76.0532
ifs_eco1,setup_slack_ns,0.093445
ifs_eco1,synth_cells,36836
ifs_eco1,timed_endpoints,28281
ifs_eco1,wire_length_um,326167
ifs_eco2,bench_cycles_per_pair,1141.6
ifs_eco2,bench_cycles_per_pair_single,1136
ifs_eco2,bench_lanes,4
ifs_eco2,cell_area_um2,6703.52
ifs_eco2,core_area_um2,26271.1
ifs_eco2,die_area_um2,32277.1
ifs_eco2,excepted_endpoints,617
ifs_eco2,exceptions,20
ifs_eco2,hold_slack_ns,0.010417
ifs_eco2,max_delays_ns,11
ifs_eco2,pair_cycles_at_4_lanes,1141.6
ifs_eco2,pair_cycles_single_filter,1136
ifs_eco2,period_ns,0.8333
ifs_eco2,power_mw,83.6741
ifs_eco2,setup_slack_ns,0.033953
ifs_eco2,synth_cells,38873
ifs_eco2,timed_endpoints,28285
ifs_eco2,wire_length_um,334665
ifs_lp,bench_cycles_per_pair,1141.6
ifs_lp,bench_cycles_per_pair_single,1136
ifs_lp,bench_lanes,4
ifs_lp,cell_area_um2,6692.31
ifs_lp,core_area_um2,26271.1
ifs_lp,die_area_um2,32277.1
ifs_lp,excepted_endpoints,617
ifs_lp,exceptions,20
ifs_lp,hold_slack_ns,0.014127
ifs_lp,max_delays_ns,11
ifs_lp,pair_cycles_at_4_lanes,1141.6
ifs_lp,pair_cycles_single_filter,1136
ifs_lp,period_ns,0.8333
ifs_lp,power_mw,58.355
ifs_lp,setup_slack_ns,0.021954
ifs_lp,synth_cells,39038
ifs_lp,timed_endpoints,27071
ifs_lp,wire_length_um,331142
ifs_slice,bench_cycles_per_pair,573.6
ifs_slice,bench_cycles_per_pair_single,568
ifs_slice,bench_lanes,8
ifs_slice,cell_area_um2,637.015
ifs_slice,core_area_um2,45288.1
ifs_slice,die_area_um2,46232.4
ifs_slice,excepted_endpoints,143
ifs_slice,exceptions,12
ifs_slice,hold_slack_ns,0.013694
ifs_slice,max_delays_ns,11
ifs_slice,pair_cycles_at_4_lanes,1147.2
ifs_slice,pair_cycles_single_filter,1136
ifs_slice,period_ns,1
ifs_slice,power_mw,64.2127
ifs_slice,setup_slack_ns,0.048587
ifs_slice,synth_cells,2647
ifs_slice,timed_endpoints,3664
ifs_slice,wire_length_um,74643.3
ifs_spares,bench_cycles_per_pair,1141.6
ifs_spares,bench_lanes,4
ifs_spares,cell_area_um2,6703.52
ifs_spares,core_area_um2,26271.1
ifs_spares,die_area_um2,32277.1
ifs_spares,excepted_endpoints,613
ifs_spares,exceptions,20
ifs_spares,hold_slack_ns,0.010417
ifs_spares,max_delays_ns,11
ifs_spares,pair_cycles_at_4_lanes,1141.6
ifs_spares,period_ns,0.8333
ifs_spares,power_mw,83.6692
ifs_spares,setup_slack_ns,0.033964
ifs_spares,synth_cells,39087
ifs_spares,timed_endpoints,28281
ifs_spares,wire_length_um,333705
ifs_x8,bench_cycles_per_pair,573.6
ifs_x8,bench_cycles_per_pair_single,568
ifs_x8,bench_lanes,8
ifs_x8,cell_area_um2,10008
ifs_x8,core_area_um2,31653.1
ifs_x8,die_area_um2,38124.7
ifs_x8,excepted_endpoints,617
ifs_x8,exceptions,20
ifs_x8,hold_slack_ns,0.013768
ifs_x8,max_delays_ns,11
ifs_x8,pair_cycles_at_4_lanes,1147.2
ifs_x8,pair_cycles_single_filter,1136
ifs_x8,period_ns,1
ifs_x8,power_mw,62.9352
ifs_x8,setup_slack_ns,0.03515
ifs_x8,synth_cells,57944
ifs_x8,timed_endpoints,36305
ifs_x8,wire_length_um,494137
ifs_x8_201,bench_cycles_per_pair,573.6
ifs_x8_201,bench_cycles_per_pair_single,568
ifs_x8_201,bench_lanes,8
ifs_x8_201,cell_area_um2,10008
ifs_x8_201,core_area_um2,31653.1
ifs_x8_201,die_area_um2,38124.7
ifs_x8_201,excepted_endpoints,617
ifs_x8_201,exceptions,20
ifs_x8_201,hold_slack_ns,0.013768
ifs_x8_201,max_delays_ns,11
ifs_x8_201,pair_cycles_at_4_lanes,1147.2
ifs_x8_201,pair_cycles_single_filter,1136
ifs_x8_201,period_ns,1
ifs_x8_201,power_mw,62.9352
ifs_x8_201,setup_slack_ns,0.03515
ifs_x8_201,synth_cells,57944
ifs_x8_201,timed_endpoints,36305
ifs_x8_201,wire_length_um,494137
ifs_x8_21,bench_cycles_per_pair,573.6
ifs_x8_21,bench_cycles_per_pair_single,568
ifs_x8_21,bench_lanes,8
ifs_x8_21,cell_area_um2,10038.9
ifs_x8_21,core_area_um2,31653.1
ifs_x8_21,die_area_um2,38124.7
ifs_x8_21,excepted_endpoints,617
ifs_x8_21,exceptions,20
ifs_x8_21,hold_slack_ns,0.013768
ifs_x8_21,max_delays_ns,11
ifs_x8_21,pair_cycles_at_4_lanes,1147.2
ifs_x8_21,pair_cycles_single_filter,1136
ifs_x8_21,period_ns,1
ifs_x8_21,power_mw,62.9499
ifs_x8_21,setup_slack_ns,0.035135
ifs_x8_21,synth_cells,57944
ifs_x8_21,timed_endpoints,36305
ifs_x8_21,wire_length_um,494428
