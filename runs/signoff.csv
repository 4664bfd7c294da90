name,figure,value
punata,bench_classify_latency_cycles,5
punata,bench_drain_lines_per_kcycle,500
punata,bench_walk_cycles,256
punata,bench_west_beats_per_kcycle,1500
punata,bench_writeback_latency_cycles,6
punata,cell_area_um2,13431
punata,core_area_um2,33886.9
punata,die_area_um2,33886.9
punata,excepted_endpoints,11727
punata,exceptions,12
punata,hold_slack_ns,0.003104
punata,max_delays_ns,11
punata,period_ns,1
punata,power_mw,124.541
punata,setup_slack_ns,0.077228
punata,synth_cells,63097
punata,timed_endpoints,87709
punata,wire_length_um,772648
punata_1066,bench_classify_latency_cycles,5
punata_1066,bench_drain_lines_per_kcycle,500
punata_1066,bench_walk_cycles,256
punata_1066,bench_west_beats_per_kcycle,1333
punata_1066,bench_writeback_latency_cycles,6
punata_1066,cell_area_um2,15397.9
punata_1066,core_area_um2,33886.9
punata_1066,die_area_um2,33886.9
punata_1066,excepted_endpoints,11723
punata_1066,exceptions,12
punata_1066,hold_slack_ns,0.008493
punata_1066,max_delays_ns,10.9375
punata_1066,period_ns,0.9375
punata_1066,power_mw,138.021
punata_1066,setup_slack_ns,0.014627
punata_1066,synth_cells,62856
punata_1066,timed_endpoints,87707
punata_1066,wire_length_um,806119
punata_1066_metal,bench_classify_latency_cycles,5
punata_1066_metal,bench_drain_lines_per_kcycle,500
punata_1066_metal,bench_walk_cycles,256
punata_1066_metal,bench_west_beats_per_kcycle,1333
punata_1066_metal,bench_writeback_latency_cycles,6
punata_1066_metal,cell_area_um2,15397.9
punata_1066_metal,core_area_um2,33886.9
punata_1066_metal,die_area_um2,33886.9
punata_1066_metal,excepted_endpoints,11723
punata_1066_metal,exceptions,12
punata_1066_metal,hold_slack_ns,0.008493
punata_1066_metal,max_delays_ns,10.9375
punata_1066_metal,period_ns,0.9375
punata_1066_metal,power_mw,138.021
punata_1066_metal,setup_slack_ns,0.015293
punata_1066_metal,synth_cells,62856
punata_1066_metal,timed_endpoints,87707
punata_1066_metal,wire_length_um,806144
punata_compact,bench_classify_latency_cycles,5
punata_compact,bench_drain_lines_per_kcycle,500
punata_compact,bench_walk_cycles,256
punata_compact,bench_west_beats_per_kcycle,1500
punata_compact,bench_writeback_latency_cycles,6
punata_compact,cell_area_um2,14731
punata_compact,core_area_um2,29820.6
punata_compact,die_area_um2,29820.6
punata_compact,excepted_endpoints,11727
punata_compact,exceptions,12
punata_compact,hold_slack_ns,0.009768
punata_compact,max_delays_ns,11
punata_compact,period_ns,1
punata_compact,power_mw,127.51
punata_compact,setup_slack_ns,0.029694
punata_compact,synth_cells,63097
punata_compact,timed_endpoints,87709
punata_compact,wire_length_um,775198
punata_eco,bench_classify_latency_cycles,5
punata_eco,bench_drain_lines_per_kcycle,500
punata_eco,bench_walk_cycles,256
punata_eco,bench_west_beats_per_kcycle,1500
punata_eco,bench_writeback_latency_cycles,6
punata_eco,cell_area_um2,13435.4
punata_eco,core_area_um2,33886.9
punata_eco,die_area_um2,33886.9
punata_eco,excepted_endpoints,11727
punata_eco,exceptions,12
punata_eco,hold_slack_ns,0.001748
punata_eco,max_delays_ns,11
punata_eco,period_ns,1
punata_eco,power_mw,124.546
punata_eco,setup_slack_ns,0.077226
punata_eco,synth_cells,63097
punata_eco,timed_endpoints,87709
punata_eco,wire_length_um,772721
