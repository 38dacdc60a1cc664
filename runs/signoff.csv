name,figure,value
cuprite_ple,bench_build_pairs_per_cycle,5.9825
cuprite_ple,bench_cycles,115562
cuprite_ple,bench_lanes,6
cuprite_ple,bench_replay_full_cycles,678
cuprite_ple,bench_replay_latency_cycles,6
cuprite_ple,bench_replay_pairs_per_cycle,3.8652
cuprite_ple,build_pairs_per_lane_cycle,0.997083
cuprite_ple,cell_area_um2,8190.01
cuprite_ple,core_area_um2,24404.7
cuprite_ple,die_area_um2,25194.8
cuprite_ple,excepted_endpoints,992
cuprite_ple,exceptions,18
cuprite_ple,hold_slack_ns,0.006029
cuprite_ple,max_delays_ns,0.941
cuprite_ple,period_ns,0.941
cuprite_ple,power_mw,55.6757
cuprite_ple,setup_slack_ns,0.014749
cuprite_ple,synth_cells,59890
cuprite_ple,timed_endpoints,33154
cuprite_ple,wire_length_um,433331
cuprite_ple_replay_cycles,bench_build_pairs_per_cycle,5.9825
cuprite_ple_replay_cycles,bench_cycles,115775
cuprite_ple_replay_cycles,bench_lanes,6
cuprite_ple_replay_cycles,bench_replay_full_cycles,678
cuprite_ple_replay_cycles,bench_replay_latency_cycles,6
cuprite_ple_replay_cycles,bench_replay_pairs_per_cycle,3.8652
cuprite_ple_replay_cycles,build_pairs_per_lane_cycle,0.997083
cuprite_ple_replay_cycles,cell_area_um2,8225.02
cuprite_ple_replay_cycles,core_area_um2,24404.7
cuprite_ple_replay_cycles,die_area_um2,25194.8
cuprite_ple_replay_cycles,excepted_endpoints,1076
cuprite_ple_replay_cycles,exceptions,18
cuprite_ple_replay_cycles,hold_slack_ns,0.005803
cuprite_ple_replay_cycles,max_delays_ns,0.941
cuprite_ple_replay_cycles,period_ns,0.941
cuprite_ple_replay_cycles,power_mw,55.725
cuprite_ple_replay_cycles,setup_slack_ns,0.010348
cuprite_ple_replay_cycles,synth_cells,60115
cuprite_ple_replay_cycles,timed_endpoints,33238
cuprite_ple_replay_cycles,wire_length_um,447145
cuprite_ple_reset_paths,bench_build_pairs_per_cycle,5.9825
cuprite_ple_reset_paths,bench_cycles,115775
cuprite_ple_reset_paths,bench_lanes,6
cuprite_ple_reset_paths,bench_replay_full_cycles,678
cuprite_ple_reset_paths,bench_replay_latency_cycles,6
cuprite_ple_reset_paths,bench_replay_pairs_per_cycle,3.8652
cuprite_ple_reset_paths,build_pairs_per_lane_cycle,0.997083
cuprite_ple_reset_paths,cell_area_um2,8225.02
cuprite_ple_reset_paths,core_area_um2,24404.7
cuprite_ple_reset_paths,die_area_um2,25194.8
cuprite_ple_reset_paths,excepted_endpoints,3578
cuprite_ple_reset_paths,exceptions,22
cuprite_ple_reset_paths,hold_slack_ns,0.005803
cuprite_ple_reset_paths,max_delays_ns,5.941
cuprite_ple_reset_paths,period_ns,0.941
cuprite_ple_reset_paths,power_mw,55.725
cuprite_ple_reset_paths,setup_slack_ns,0.010348
cuprite_ple_reset_paths,synth_cells,60115
cuprite_ple_reset_paths,timed_endpoints,33238
cuprite_ple_reset_paths,wire_length_um,447145
