name,figure,value
clp_lane,bench_code4_dram_requests,1024
clp_lane,bench_code4_read_lines_per_kcycle,514
clp_lane,bench_code6_dram_requests,1024
clp_lane,bench_code6_read_lines_per_kcycle,514
clp_lane,bench_core_reset_to_ready_cycles,267
clp_lane,bench_corrupted_headers,12
clp_lane,bench_cycles,27739
clp_lane,bench_directed_hits,8329
clp_lane,bench_directed_misses,24
clp_lane,bench_directed_victims,29
clp_lane,bench_draining_page_reads_done_at_beat,40
clp_lane,bench_ecc_double,8
clp_lane,bench_ecc_single,64
clp_lane,bench_fetches,0
clp_lane,bench_host_reads,4392
clp_lane,bench_host_writes,5080
clp_lane,bench_lane0_lines_received_before_dram_reset,8
clp_lane,bench_lane0_reads_held_by_credit,12
clp_lane,bench_lane1_lines_received_before_dram_reset,8
clp_lane,bench_lane1_reads_held_by_credit,12
clp_lane,bench_lane2_lines_received_before_dram_reset,8
clp_lane,bench_lane2_reads_held_by_credit,12
clp_lane,bench_lane3_lines_received_before_dram_reset,8
clp_lane,bench_lane3_reads_held_by_credit,12
clp_lane,bench_lines_per_kcycle,512
clp_lane,bench_out_of_cache_lines_per_kcycle,88
clp_lane,bench_out_of_cache_write_lines_per_kcycle,251
clp_lane,bench_owed_answers_4,1
clp_lane,bench_owed_answers_8,1
clp_lane,bench_raw_dram_requests,1024
clp_lane,bench_raw_read_lines_per_kcycle,514
clp_lane,bench_raw_write_lines_per_kcycle,500
clp_lane,bench_reset_pulses,12
clp_lane,bench_window_cycles,15970
clp_lane,bench_words_per_cycle,1
clp_lane,bench_writeback_buffer_entries,4
clp_lane,bench_writeback_buffer_hit_0,1
clp_lane,bench_writeback_buffer_hit_1,1
clp_lane,bench_writeback_buffer_hit_2,1
clp_lane,bench_writeback_buffer_hit_3,1
clp_lane,bench_writebacks,1024
clp_lane,cell_area_um2,5817.49
clp_lane,core_area_um2,18631.1
clp_lane,die_area_um2,19267.1
clp_lane,excepted_endpoints,0
clp_lane,exceptions,1
clp_lane,hold_slack_ns,0.001417
clp_lane,period_ns,0.941
clp_lane,power_mw,23.7228
clp_lane,setup_slack_ns,0.008747
clp_lane,synth_cells,35567
clp_lane,timed_endpoints,40114
clp_lane,wire_length_um,287297
clp_lane-seal_residue,bench_code4_dram_requests,1024
clp_lane-seal_residue,bench_code4_read_lines_per_kcycle,514
clp_lane-seal_residue,bench_code6_dram_requests,1024
clp_lane-seal_residue,bench_code6_read_lines_per_kcycle,514
clp_lane-seal_residue,bench_core_reset_to_ready_cycles,267
clp_lane-seal_residue,bench_corrupted_headers,12
clp_lane-seal_residue,bench_cycles,27755
clp_lane-seal_residue,bench_directed_hits,8329
clp_lane-seal_residue,bench_directed_misses,24
clp_lane-seal_residue,bench_directed_victims,29
clp_lane-seal_residue,bench_draining_page_reads_done_at_beat,40
clp_lane-seal_residue,bench_ecc_double,8
clp_lane-seal_residue,bench_ecc_single,64
clp_lane-seal_residue,bench_fetches,0
clp_lane-seal_residue,bench_host_reads,4391
clp_lane-seal_residue,bench_host_writes,5081
clp_lane-seal_residue,bench_lane0_lines_received_before_dram_reset,8
clp_lane-seal_residue,bench_lane0_reads_held_by_credit,12
clp_lane-seal_residue,bench_lane1_lines_received_before_dram_reset,8
clp_lane-seal_residue,bench_lane1_reads_held_by_credit,12
clp_lane-seal_residue,bench_lane2_lines_received_before_dram_reset,8
clp_lane-seal_residue,bench_lane2_reads_held_by_credit,12
clp_lane-seal_residue,bench_lane3_lines_received_before_dram_reset,8
clp_lane-seal_residue,bench_lane3_reads_held_by_credit,12
clp_lane-seal_residue,bench_lines_per_kcycle,512
clp_lane-seal_residue,bench_out_of_cache_lines_per_kcycle,88
clp_lane-seal_residue,bench_out_of_cache_write_lines_per_kcycle,251
clp_lane-seal_residue,bench_owed_answers_4,1
clp_lane-seal_residue,bench_owed_answers_8,1
clp_lane-seal_residue,bench_raw_dram_requests,1024
clp_lane-seal_residue,bench_raw_read_lines_per_kcycle,514
clp_lane-seal_residue,bench_raw_write_lines_per_kcycle,500
clp_lane-seal_residue,bench_reset_pulses,12
clp_lane-seal_residue,bench_residue_seals,22
clp_lane-seal_residue,bench_window_cycles,15987
clp_lane-seal_residue,bench_words_per_cycle,1
clp_lane-seal_residue,bench_writeback_buffer_entries,4
clp_lane-seal_residue,bench_writeback_buffer_hit_0,1
clp_lane-seal_residue,bench_writeback_buffer_hit_1,1
clp_lane-seal_residue,bench_writeback_buffer_hit_2,1
clp_lane-seal_residue,bench_writeback_buffer_hit_3,1
clp_lane-seal_residue,bench_writebacks,1024
clp_lane-seal_residue,cell_area_um2,5832.57
clp_lane-seal_residue,core_area_um2,18631.1
clp_lane-seal_residue,die_area_um2,19267.1
clp_lane-seal_residue,excepted_endpoints,0
clp_lane-seal_residue,exceptions,1
clp_lane-seal_residue,hold_slack_ns,0.008021
clp_lane-seal_residue,period_ns,0.941
clp_lane-seal_residue,power_mw,23.7317
clp_lane-seal_residue,setup_slack_ns,0.008557
clp_lane-seal_residue,synth_cells,35350
clp_lane-seal_residue,timed_endpoints,40144
clp_lane-seal_residue,wire_length_um,288629
clp_lane-zero_base,bench_code4_dram_requests,1024
clp_lane-zero_base,bench_code4_read_lines_per_kcycle,514
clp_lane-zero_base,bench_code6_dram_requests,1024
clp_lane-zero_base,bench_code6_read_lines_per_kcycle,514
clp_lane-zero_base,bench_core_reset_to_ready_cycles,267
clp_lane-zero_base,bench_corrupted_headers,12
clp_lane-zero_base,bench_cycles,27287
clp_lane-zero_base,bench_directed_hits,8329
clp_lane-zero_base,bench_directed_misses,24
clp_lane-zero_base,bench_directed_victims,29
clp_lane-zero_base,bench_draining_page_reads_done_at_beat,40
clp_lane-zero_base,bench_ecc_double,8
clp_lane-zero_base,bench_ecc_single,64
clp_lane-zero_base,bench_fetches,0
clp_lane-zero_base,bench_host_reads,4288
clp_lane-zero_base,bench_host_writes,5184
clp_lane-zero_base,bench_lane0_lines_received_before_dram_reset,8
clp_lane-zero_base,bench_lane0_reads_held_by_credit,12
clp_lane-zero_base,bench_lane1_lines_received_before_dram_reset,8
clp_lane-zero_base,bench_lane1_reads_held_by_credit,12
clp_lane-zero_base,bench_lane2_lines_received_before_dram_reset,8
clp_lane-zero_base,bench_lane2_reads_held_by_credit,12
clp_lane-zero_base,bench_lane3_lines_received_before_dram_reset,9
clp_lane-zero_base,bench_lane3_reads_held_by_credit,12
clp_lane-zero_base,bench_lines_per_kcycle,527
clp_lane-zero_base,bench_out_of_cache_lines_per_kcycle,90
clp_lane-zero_base,bench_out_of_cache_write_lines_per_kcycle,251
clp_lane-zero_base,bench_owed_answers_4,1
clp_lane-zero_base,bench_owed_answers_8,1
clp_lane-zero_base,bench_raw_dram_requests,1024
clp_lane-zero_base,bench_raw_read_lines_per_kcycle,514
clp_lane-zero_base,bench_raw_write_lines_per_kcycle,500
clp_lane-zero_base,bench_reset_pulses,12
clp_lane-zero_base,bench_residue_seals,15
clp_lane-zero_base,bench_revision_a_b4d1_lines,62
clp_lane-zero_base,bench_revision_a_b4d2_lines,48
clp_lane-zero_base,bench_revision_a_b8d1_lines,71
clp_lane-zero_base,bench_revision_a_b8d2_lines,57
clp_lane-zero_base,bench_revision_a_b8d4_lines,62
clp_lane-zero_base,bench_revision_a_raw_lines,99
clp_lane-zero_base,bench_revision_a_repeat_lines,76
clp_lane-zero_base,bench_revision_a_zero_lines,48
clp_lane-zero_base,bench_window_cycles,15533
clp_lane-zero_base,bench_words_per_cycle,1
clp_lane-zero_base,bench_writeback_buffer_entries,4
clp_lane-zero_base,bench_writeback_buffer_hit_0,1
clp_lane-zero_base,bench_writeback_buffer_hit_1,1
clp_lane-zero_base,bench_writeback_buffer_hit_2,1
clp_lane-zero_base,bench_writeback_buffer_hit_3,1
clp_lane-zero_base,bench_writebacks,1024
clp_lane-zero_base,cell_area_um2,5857.3
clp_lane-zero_base,core_area_um2,18631.1
clp_lane-zero_base,die_area_um2,19267.1
clp_lane-zero_base,excepted_endpoints,0
clp_lane-zero_base,exceptions,1
clp_lane-zero_base,hold_slack_ns,0.008021
clp_lane-zero_base,period_ns,0.941
clp_lane-zero_base,power_mw,23.8881
clp_lane-zero_base,setup_slack_ns,0.009756
clp_lane-zero_base,synth_cells,35282
clp_lane-zero_base,timed_endpoints,40208
clp_lane-zero_base,wire_length_um,295461
clp_remap,bench_code4_dram_requests,1024
clp_remap,bench_code4_read_lines_per_kcycle,514
clp_remap,bench_code6_dram_requests,1024
clp_remap,bench_code6_read_lines_per_kcycle,514
clp_remap,bench_core_reset_to_ready_cycles,267
clp_remap,bench_corrupted_headers,12
clp_remap,bench_cycles,27739
clp_remap,bench_directed_hits,8329
clp_remap,bench_directed_misses,24
clp_remap,bench_directed_victims,29
clp_remap,bench_draining_page_reads_done_at_beat,40
clp_remap,bench_ecc_double,8
clp_remap,bench_ecc_single,64
clp_remap,bench_fetches,0
clp_remap,bench_host_reads,4392
clp_remap,bench_host_writes,5080
clp_remap,bench_lane0_lines_received_before_dram_reset,8
clp_remap,bench_lane0_reads_held_by_credit,12
clp_remap,bench_lane1_lines_received_before_dram_reset,8
clp_remap,bench_lane1_reads_held_by_credit,12
clp_remap,bench_lane2_lines_received_before_dram_reset,8
clp_remap,bench_lane2_reads_held_by_credit,12
clp_remap,bench_lane3_lines_received_before_dram_reset,8
clp_remap,bench_lane3_reads_held_by_credit,12
clp_remap,bench_lines_per_kcycle,512
clp_remap,bench_out_of_cache_lines_per_kcycle,88
clp_remap,bench_out_of_cache_write_lines_per_kcycle,251
clp_remap,bench_owed_answers_4,1
clp_remap,bench_owed_answers_8,1
clp_remap,bench_raw_dram_requests,1024
clp_remap,bench_raw_read_lines_per_kcycle,514
clp_remap,bench_raw_write_lines_per_kcycle,500
clp_remap,bench_reset_pulses,12
clp_remap,bench_window_cycles,15970
clp_remap,bench_words_per_cycle,1
clp_remap,bench_writeback_buffer_entries,4
clp_remap,bench_writeback_buffer_hit_0,1
clp_remap,bench_writeback_buffer_hit_1,1
clp_remap,bench_writeback_buffer_hit_2,1
clp_remap,bench_writeback_buffer_hit_3,1
clp_remap,bench_writebacks,1024
clp_remap,cell_area_um2,2836.52
clp_remap,core_area_um2,14085
clp_remap,die_area_um2,14616.4
clp_remap,excepted_endpoints,0
clp_remap,exceptions,1
clp_remap,hold_slack_ns,0.004945
clp_remap,period_ns,0.941
clp_remap,power_mw,48.8804
clp_remap,setup_slack_ns,0.056325
clp_remap,synth_cells,16479
clp_remap,timed_endpoints,19493
clp_remap,wire_length_um,142996
clp_top,bench_code4_dram_requests,1024
clp_top,bench_code4_read_lines_per_kcycle,514
clp_top,bench_code6_dram_requests,1024
clp_top,bench_code6_read_lines_per_kcycle,514
clp_top,bench_core_reset_to_ready_cycles,267
clp_top,bench_corrupted_headers,12
clp_top,bench_cycles,27739
clp_top,bench_directed_hits,8329
clp_top,bench_directed_misses,24
clp_top,bench_directed_victims,29
clp_top,bench_draining_page_reads_done_at_beat,40
clp_top,bench_ecc_double,8
clp_top,bench_ecc_single,64
clp_top,bench_fetches,0
clp_top,bench_host_reads,4392
clp_top,bench_host_writes,5080
clp_top,bench_lane0_lines_received_before_dram_reset,8
clp_top,bench_lane0_reads_held_by_credit,12
clp_top,bench_lane1_lines_received_before_dram_reset,8
clp_top,bench_lane1_reads_held_by_credit,12
clp_top,bench_lane2_lines_received_before_dram_reset,8
clp_top,bench_lane2_reads_held_by_credit,12
clp_top,bench_lane3_lines_received_before_dram_reset,8
clp_top,bench_lane3_reads_held_by_credit,12
clp_top,bench_lines_per_kcycle,512
clp_top,bench_out_of_cache_lines_per_kcycle,88
clp_top,bench_out_of_cache_write_lines_per_kcycle,251
clp_top,bench_raw_dram_requests,1024
clp_top,bench_raw_read_lines_per_kcycle,514
clp_top,bench_raw_write_lines_per_kcycle,500
clp_top,bench_reset_pulses,12
clp_top,bench_window_cycles,15970
clp_top,bench_words_per_cycle,1
clp_top,bench_writeback_buffer_entries,4
clp_top,bench_writeback_buffer_hit_0,1
clp_top,bench_writeback_buffer_hit_1,1
clp_top,bench_writeback_buffer_hit_2,1
clp_top,bench_writeback_buffer_hit_3,1
clp_top,bench_writebacks,1024
clp_top,cell_area_um2,8480.37
clp_top,core_area_um2,152985
clp_top,die_area_um2,155516
clp_top,excepted_endpoints,96
clp_top,exceptions,9
clp_top,hold_slack_ns,0.008819
clp_top,lines_per_kcycle_per_word,512
clp_top,max_delays_ns,10.941
clp_top,period_ns,0.941
clp_top,power_mw,160.026
clp_top,setup_slack_ns,0.012113
clp_top,synth_cells,36040
clp_top,timed_endpoints,72747
clp_top,wire_length_um,910827
clp_top-b,bench_code4_dram_requests,1024
clp_top-b,bench_code4_read_lines_per_kcycle,514
clp_top-b,bench_code6_dram_requests,1024
clp_top-b,bench_code6_read_lines_per_kcycle,514
clp_top-b,bench_core_reset_to_ready_cycles,267
clp_top-b,bench_corrupted_headers,12
clp_top-b,bench_cycles,27287
clp_top-b,bench_directed_hits,8329
clp_top-b,bench_directed_misses,24
clp_top-b,bench_directed_victims,29
clp_top-b,bench_draining_page_reads_done_at_beat,40
clp_top-b,bench_ecc_double,8
clp_top-b,bench_ecc_single,64
clp_top-b,bench_fetches,0
clp_top-b,bench_host_reads,4288
clp_top-b,bench_host_writes,5184
clp_top-b,bench_lane0_lines_received_before_dram_reset,8
clp_top-b,bench_lane0_reads_held_by_credit,12
clp_top-b,bench_lane1_lines_received_before_dram_reset,8
clp_top-b,bench_lane1_reads_held_by_credit,12
clp_top-b,bench_lane2_lines_received_before_dram_reset,8
clp_top-b,bench_lane2_reads_held_by_credit,12
clp_top-b,bench_lane3_lines_received_before_dram_reset,9
clp_top-b,bench_lane3_reads_held_by_credit,12
clp_top-b,bench_lines_per_kcycle,527
clp_top-b,bench_out_of_cache_lines_per_kcycle,90
clp_top-b,bench_out_of_cache_write_lines_per_kcycle,251
clp_top-b,bench_raw_dram_requests,1024
clp_top-b,bench_raw_read_lines_per_kcycle,514
clp_top-b,bench_raw_write_lines_per_kcycle,500
clp_top-b,bench_reset_pulses,12
clp_top-b,bench_residue_seals,15
clp_top-b,bench_revision_a_b4d1_lines,62
clp_top-b,bench_revision_a_b4d2_lines,48
clp_top-b,bench_revision_a_b8d1_lines,71
clp_top-b,bench_revision_a_b8d2_lines,57
clp_top-b,bench_revision_a_b8d4_lines,62
clp_top-b,bench_revision_a_raw_lines,99
clp_top-b,bench_revision_a_repeat_lines,76
clp_top-b,bench_revision_a_zero_lines,48
clp_top-b,bench_window_cycles,15533
clp_top-b,bench_words_per_cycle,1
clp_top-b,bench_writeback_buffer_entries,4
clp_top-b,bench_writeback_buffer_hit_0,1
clp_top-b,bench_writeback_buffer_hit_1,1
clp_top-b,bench_writeback_buffer_hit_2,1
clp_top-b,bench_writeback_buffer_hit_3,1
clp_top-b,bench_writebacks,1024
clp_top-b,cell_area_um2,8393.82
clp_top-b,core_area_um2,152985
clp_top-b,die_area_um2,155516
clp_top-b,excepted_endpoints,96
clp_top-b,exceptions,9
clp_top-b,hold_slack_ns,0.005542
clp_top-b,lines_per_kcycle_per_word,527
clp_top-b,max_delays_ns,10.941
clp_top-b,period_ns,0.941
clp_top-b,power_mw,160.612
clp_top-b,setup_slack_ns,-0.07032
clp_top-b,synth_cells,36040
clp_top-b,timed_endpoints,72795
clp_top-b,wire_length_um,909147
