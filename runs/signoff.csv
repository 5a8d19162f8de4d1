name,figure,value
vre_tile,bench_cycles,1170
vre_tile,bench_lanes,16
vre_tile,bench_pairs_per_cycle,16
vre_tile,bench_stall_release_cycles,2
vre_tile,bench_stall_to_freeze_cycles,2
vre_tile,cell_area_um2,2901.03
vre_tile,core_area_um2,4661.42
vre_tile,die_area_um2,4728.63
vre_tile,excepted_endpoints,0
vre_tile,exceptions,4
vre_tile,hold_slack_ns,0.009614
vre_tile,period_ns,0.889
vre_tile,power_mw,5.82906
vre_tile,setup_slack_ns,0.036939
vre_tile,synth_cells,19319
vre_tile,timed_endpoints,10058
vre_tile,wire_length_um,88775.8
vre_tile_g1125_pg,bench_cycles,1170
vre_tile_g1125_pg,bench_lanes,16
vre_tile_g1125_pg,bench_pairs_per_cycle,16
vre_tile_g1125_pg,bench_stall_release_cycles,2
vre_tile_g1125_pg,bench_stall_to_freeze_cycles,2
vre_tile_g1125_pg,bench_stream_from_ns,936.562
vre_tile_g1125_pg,bench_stream_to_ns,1163.26
vre_tile_g1125_pg,cell_area_um2,2903.5
vre_tile_g1125_pg,core_area_um2,4661.42
vre_tile_g1125_pg,die_area_um2,4728.63
vre_tile_g1125_pg,excepted_endpoints,0
vre_tile_g1125_pg,exceptions,4
vre_tile_g1125_pg,hold_slack_ns,0.003365
vre_tile_g1125_pg,period_ns,0.889
vre_tile_g1125_pg,power_mw,12.8289
vre_tile_g1125_pg,setup_slack_ns,0.066019
vre_tile_g1125_pg,synth_cells,19319
vre_tile_g1125_pg,timed_endpoints,10040
vre_tile_g1125_pg,wire_length_um,88568.3
vre_tile_g1200,bench_cycles,1170
vre_tile_g1200,bench_lanes,16
vre_tile_g1200,bench_pairs_per_cycle,16
vre_tile_g1200,bench_stall_release_cycles,2
vre_tile_g1200,bench_stall_to_freeze_cycles,2
vre_tile_g1200,cell_area_um2,2903.5
vre_tile_g1200,core_area_um2,4661.42
vre_tile_g1200,die_area_um2,4728.63
vre_tile_g1200,excepted_endpoints,0
vre_tile_g1200,exceptions,4
vre_tile_g1200,hold_slack_ns,0.003365
vre_tile_g1200,period_ns,0.833
vre_tile_g1200,power_mw,5.76736
vre_tile_g1200,setup_slack_ns,0.010019
vre_tile_g1200,synth_cells,19319
vre_tile_g1200,timed_endpoints,10040
vre_tile_g1200,wire_length_um,88568.3
vre_tile_g1200_pg,bench_cycles,1170
vre_tile_g1200_pg,bench_lanes,16
vre_tile_g1200_pg,bench_pairs_per_cycle,16
vre_tile_g1200_pg,bench_stall_release_cycles,2
vre_tile_g1200_pg,bench_stall_to_freeze_cycles,2
vre_tile_g1200_pg,bench_stream_from_ns,877.566
vre_tile_g1200_pg,bench_stream_to_ns,1089.98
vre_tile_g1200_pg,cell_area_um2,2903.5
vre_tile_g1200_pg,core_area_um2,4661.42
vre_tile_g1200_pg,die_area_um2,4728.63
vre_tile_g1200_pg,excepted_endpoints,0
vre_tile_g1200_pg,exceptions,4
vre_tile_g1200_pg,hold_slack_ns,0.003365
vre_tile_g1200_pg,period_ns,0.833
vre_tile_g1200_pg,power_mw,13.6874
vre_tile_g1200_pg,setup_slack_ns,0.010019
vre_tile_g1200_pg,synth_cells,19319
vre_tile_g1200_pg,timed_endpoints,10040
vre_tile_g1200_pg,wire_length_um,88568.3
vre_top,bench_cycles,1170
vre_top,bench_lanes,16
vre_top,bench_pairs_per_cycle,16
vre_top,bench_stall_release_cycles,2
vre_top,bench_stall_to_freeze_cycles,2
vre_top,cell_area_um2,3289.69
vre_top,core_area_um2,91238.6
vre_top,die_area_um2,91407.9
vre_top,excepted_endpoints,1698
vre_top,exceptions,11
vre_top,hold_slack_ns,0.019393
vre_top,lane_rate,1
vre_top,max_delays_ns,10.889
vre_top,period_ns,0.889
vre_top,power_mw,97.1198
vre_top,setup_slack_ns,0.038612
vre_top,synth_cells,15894
vre_top,throughput_gpairs_per_s,17.9978
vre_top,timed_endpoints,20002
vre_top,wire_length_um,413312
vre_top_eco,bench_cycles,1170
vre_top_eco,bench_lanes,16
vre_top_eco,bench_pairs_per_cycle,16
vre_top_eco,bench_stall_release_cycles,2
vre_top_eco,bench_stall_to_freeze_cycles,2
vre_top_eco,cell_area_um2,3312.58
vre_top_eco,core_area_um2,91238.6
vre_top_eco,die_area_um2,91407.9
vre_top_eco,excepted_endpoints,1730
vre_top_eco,exceptions,11
vre_top_eco,hold_slack_ns,0.019393
vre_top_eco,lane_rate,1
vre_top_eco,max_delays_ns,10.889
vre_top_eco,period_ns,0.889
vre_top_eco,power_mw,97.1381
vre_top_eco,setup_slack_ns,0.005935
vre_top_eco,synth_cells,15190
vre_top_eco,throughput_gpairs_per_s,17.9978
vre_top_eco,timed_endpoints,20066
vre_top_eco,wire_length_um,420139
vre_top_g1125_apb,bench_cycles,1170
vre_top_g1125_apb,bench_lanes,16
vre_top_g1125_apb,bench_pairs_per_cycle,16
vre_top_g1125_apb,bench_stall_release_cycles,2
vre_top_g1125_apb,bench_stall_to_freeze_cycles,2
vre_top_g1125_apb,bench_stream_from_ns,936.562
vre_top_g1125_apb,bench_stream_to_ns,1163.26
vre_top_g1125_apb,cell_area_um2,3322.75
vre_top_g1125_apb,core_area_um2,91238.6
vre_top_g1125_apb,die_area_um2,91407.9
vre_top_g1125_apb,excepted_endpoints,1732
vre_top_g1125_apb,exceptions,11
vre_top_g1125_apb,hold_slack_ns,0.017571
vre_top_g1125_apb,lane_rate,1
vre_top_g1125_apb,max_delays_ns,10.889
vre_top_g1125_apb,period_ns,0.889
vre_top_g1125_apb,power_mw,208.958
vre_top_g1125_apb,setup_slack_ns,0.069494
vre_top_g1125_apb,synth_cells,16050
vre_top_g1125_apb,throughput_gpairs_per_s,17.9978
vre_top_g1125_apb,timed_endpoints,20070
vre_top_g1125_apb,wire_length_um,410250
vre_top_g1125_pg,bench_cycles,1170
vre_top_g1125_pg,bench_lanes,16
vre_top_g1125_pg,bench_pairs_per_cycle,16
vre_top_g1125_pg,bench_stall_release_cycles,2
vre_top_g1125_pg,bench_stall_to_freeze_cycles,2
vre_top_g1125_pg,bench_stream_from_ns,936.562
vre_top_g1125_pg,bench_stream_to_ns,1163.26
vre_top_g1125_pg,cell_area_um2,3260.29
vre_top_g1125_pg,core_area_um2,91238.6
vre_top_g1125_pg,die_area_um2,91407.9
vre_top_g1125_pg,excepted_endpoints,1730
vre_top_g1125_pg,exceptions,11
vre_top_g1125_pg,hold_slack_ns,0.013174
vre_top_g1125_pg,lane_rate,1
vre_top_g1125_pg,max_delays_ns,10.889
vre_top_g1125_pg,period_ns,0.889
vre_top_g1125_pg,power_mw,208.988
vre_top_g1125_pg,setup_slack_ns,0.059649
vre_top_g1125_pg,synth_cells,15190
vre_top_g1125_pg,throughput_gpairs_per_s,17.9978
vre_top_g1125_pg,timed_endpoints,20066
vre_top_g1125_pg,wire_length_um,405421
vre_top_g1200,bench_cycles,1170
vre_top_g1200,bench_lanes,16
vre_top_g1200,bench_pairs_per_cycle,16
vre_top_g1200,bench_stall_release_cycles,2
vre_top_g1200,bench_stall_to_freeze_cycles,2
vre_top_g1200,cell_area_um2,3260.29
vre_top_g1200,core_area_um2,91238.6
vre_top_g1200,die_area_um2,91407.9
vre_top_g1200,excepted_endpoints,1730
vre_top_g1200,exceptions,11
vre_top_g1200,hold_slack_ns,0.012541
vre_top_g1200,lane_rate,1
vre_top_g1200,max_delays_ns,10.833
vre_top_g1200,period_ns,0.833
vre_top_g1200,power_mw,96.4597
vre_top_g1200,setup_slack_ns,0.021183
vre_top_g1200,synth_cells,15190
vre_top_g1200,throughput_gpairs_per_s,19.2077
vre_top_g1200,timed_endpoints,20066
vre_top_g1200,wire_length_um,405421
vre_top_g1200_apb,bench_cycles,1170
vre_top_g1200_apb,bench_lanes,16
vre_top_g1200_apb,bench_pairs_per_cycle,16
vre_top_g1200_apb,bench_stall_release_cycles,2
vre_top_g1200_apb,bench_stall_to_freeze_cycles,2
vre_top_g1200_apb,bench_stream_from_ns,877.566
vre_top_g1200_apb,bench_stream_to_ns,1089.98
vre_top_g1200_apb,cell_area_um2,3322.75
vre_top_g1200_apb,core_area_um2,91238.6
vre_top_g1200_apb,die_area_um2,91407.9
vre_top_g1200_apb,excepted_endpoints,1732
vre_top_g1200_apb,exceptions,11
vre_top_g1200_apb,hold_slack_ns,0.017571
vre_top_g1200_apb,lane_rate,1
vre_top_g1200_apb,max_delays_ns,10.833
vre_top_g1200_apb,period_ns,0.833
vre_top_g1200_apb,power_mw,222.938
vre_top_g1200_apb,setup_slack_ns,0.013494
vre_top_g1200_apb,synth_cells,16050
vre_top_g1200_apb,throughput_gpairs_per_s,19.2077
vre_top_g1200_apb,timed_endpoints,20070
vre_top_g1200_apb,wire_length_um,410250
vre_top_g1200_pg,bench_cycles,1170
vre_top_g1200_pg,bench_lanes,16
vre_top_g1200_pg,bench_pairs_per_cycle,16
vre_top_g1200_pg,bench_stall_release_cycles,2
vre_top_g1200_pg,bench_stall_to_freeze_cycles,2
vre_top_g1200_pg,bench_stream_from_ns,877.566
vre_top_g1200_pg,bench_stream_to_ns,1089.98
vre_top_g1200_pg,cell_area_um2,3260.29
vre_top_g1200_pg,core_area_um2,91238.6
vre_top_g1200_pg,die_area_um2,91407.9
vre_top_g1200_pg,excepted_endpoints,1730
vre_top_g1200_pg,exceptions,11
vre_top_g1200_pg,hold_slack_ns,0.013174
vre_top_g1200_pg,lane_rate,1
vre_top_g1200_pg,max_delays_ns,10.833
vre_top_g1200_pg,period_ns,0.833
vre_top_g1200_pg,power_mw,222.97
vre_top_g1200_pg,setup_slack_ns,0.021124
vre_top_g1200_pg,synth_cells,15190
vre_top_g1200_pg,throughput_gpairs_per_s,19.2077
vre_top_g1200_pg,timed_endpoints,20066
vre_top_g1200_pg,wire_length_um,405421
