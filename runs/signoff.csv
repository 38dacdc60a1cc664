name,figure,value
cuprite_ple,bench_build_pairs_per_cycle,5.9825
cuprite_ple,bench_cycles,115562
cuprite_ple,bench_lanes,6
cuprite_ple,bench_replay_full_cycles,678
cuprite_ple,bench_replay_latency_cycles,6
cuprite_ple,bench_replay_pairs_per_cycle,3.8652
cuprite_ple,build_pairs_per_lane_cycle,0.997083
cuprite_ple,synth_cells,59890
