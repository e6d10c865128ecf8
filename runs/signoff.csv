name,figure,value
harmonium_tsb,bench_cut_chain_rows_phase0_latency_cycles,8
harmonium_tsb,bench_cut_chain_rows_phase1_latency_cycles,8
harmonium_tsb,bench_interleaved_tx_gbps,511.5
harmonium_tsb,bench_late_pair_order_latency_cycles,8
harmonium_tsb,bench_latency_list_latency_cycles,8
harmonium_tsb,bench_latency_random_latency_cycles,8
harmonium_tsb,bench_long_frames_tx_gbps,511.5
harmonium_tsb,bench_pad_clash_q0_latency_cycles,8
harmonium_tsb,bench_pad_clash_q1_latency_cycles,8
harmonium_tsb,bench_pad_clash_q2_latency_cycles,8
harmonium_tsb,bench_pad_clash_q3_latency_cycles,8
harmonium_tsb,bench_pad_clash_rows_idle_flits,0
harmonium_tsb,bench_pad_clash_rows_latency_cycles,8
harmonium_tsb,bench_pad_keep_q0_latency_cycles,8
harmonium_tsb,bench_pad_keep_q1_latency_cycles,8
harmonium_tsb,bench_pad_keep_q2_latency_cycles,8
harmonium_tsb,bench_pad_keep_q3_latency_cycles,8
harmonium_tsb,bench_pad_removed_random_batch0_latency_cycles,8
harmonium_tsb,bench_pad_removed_random_batch1_latency_cycles,8
harmonium_tsb,bench_pad_removed_random_batch2_latency_cycles,8
harmonium_tsb,bench_pad_removed_random_batch3_latency_cycles,8
harmonium_tsb,bench_pad_removed_random_batch4_latency_cycles,8
harmonium_tsb,bench_pad_removed_random_batch5_latency_cycles,8
harmonium_tsb,bench_pad_removed_random_batch6_latency_cycles,8
harmonium_tsb,bench_pad_removed_random_batch7_latency_cycles,8
harmonium_tsb,bench_pad_selected_idle_flits,0
harmonium_tsb,bench_pad_selected_latency_cycles,8
harmonium_tsb,bench_pad_tail_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_batch0_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_batch1_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_batch2_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_batch3_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_batch4_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_batch5_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_batch6_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_batch7_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_flow0_latency_cycles,8
harmonium_tsb,bench_pad_tail_random_flow1_latency_cycles,8
harmonium_tsb,bench_priority_inversions,0
harmonium_tsb,bench_rx_gbps,511.5
harmonium_tsb,bench_rx_latency_cycles,7
harmonium_tsb,bench_short_entries_tx_gbps,511.5
harmonium_tsb,bench_short_frames_tx_gbps,511.5
harmonium_tsb,bench_trim_gates_frames,4656
harmonium_tsb,bench_trim_gates_tx_latency_cycles,8
harmonium_tsb,bench_trim_gates_tx_misses,0
harmonium_tsb,bench_tx_gbps,511.5
harmonium_tsb,bench_tx_latency_cycles,8
harmonium_tsb,cell_area_um2,16439.1
harmonium_tsb,core_area_um2,52727
harmonium_tsb,die_area_um2,55240.6
harmonium_tsb,excepted_endpoints,728
harmonium_tsb,exceptions,16
harmonium_tsb,hold_slack_ns,0.009756
harmonium_tsb,logic_power_mw,17.6667
harmonium_tsb,max_delays_ns,1
harmonium_tsb,period_ns,1
harmonium_tsb,power_mw,88.7694
harmonium_tsb,rx_latency_spread_cycles,0
harmonium_tsb,setup_slack_ns,0.039429
harmonium_tsb,synth_cells,83493
harmonium_tsb,timed_endpoints,112845
harmonium_tsb,tx_latency_spread_cycles,0
harmonium_tsb,wire_length_um,1.004e+06
harmonium_tsb-oversize,bench_interleaved_tx_gbps,511.5
harmonium_tsb-oversize,bench_long_frames_tx_gbps,511.5
harmonium_tsb-oversize,bench_rx_gbps,511.5
harmonium_tsb-oversize,bench_rx_latency_cycles,7
harmonium_tsb-oversize,bench_short_entries_tx_gbps,511.5
harmonium_tsb-oversize,bench_short_frames_tx_gbps,511.5
harmonium_tsb-oversize,bench_tx_gbps,511.5
harmonium_tsb-oversize,bench_tx_latency_cycles,8
harmonium_tsb-oversize,cell_area_um2,15925.4
harmonium_tsb-oversize,core_area_um2,52907.9
harmonium_tsb-oversize,die_area_um2,55432
harmonium_tsb-oversize,excepted_endpoints,720
harmonium_tsb-oversize,exceptions,16
harmonium_tsb-oversize,hold_slack_ns,0.005602
harmonium_tsb-oversize,max_delays_ns,1
harmonium_tsb-oversize,period_ns,1
harmonium_tsb-oversize,power_mw,88.9529
harmonium_tsb-oversize,rx_latency_spread_cycles,0
harmonium_tsb-oversize,setup_slack_ns,0.045493
harmonium_tsb-oversize,synth_cells,76865
harmonium_tsb-oversize,timed_endpoints,104169
harmonium_tsb-oversize,tx_latency_spread_cycles,0
harmonium_tsb-oversize,wire_length_um,930294
