name,figure,value
ds_mapper,bench_alloc_fill_pct,100
ds_mapper,bench_cut_restart_frames,103
ds_mapper,bench_cut_restart_frames_cut,103
ds_mapper,bench_cut_restart_maps,18
ds_mapper,bench_cut_restart_sync_latency_max,70
ds_mapper,bench_cut_walks_frames,204
ds_mapper,bench_cut_walks_frames_cut,204
ds_mapper,bench_cut_walks_maps,35
ds_mapper,bench_cut_walks_sync_latency_max,74
ds_mapper,bench_cycles,48570
ds_mapper,bench_fill_long_allocated_words,6552
ds_mapper,bench_fill_long_first_idle_offset,30
ds_mapper,bench_fill_long_idle_words,600
ds_mapper,bench_fill_long_last_idle_offset,44
ds_mapper,bench_fill_long_most_idle,9
ds_mapper,bench_padding_words,0
ds_mapper,bench_removed_fill_pct,100
ds_mapper,bench_rst_pulse_longest_waits,5
ds_mapper,bench_rst_pulse_swap_longest_waits,5
ds_mapper,bench_rst_window_longest_refusal_waits,1
ds_mapper,bench_slot_loop_start_idle_delay1,0
ds_mapper,bench_slot_loop_start_idle_delay2,0
ds_mapper,bench_sync_latency_cycles,40
ds_mapper,bench_sync_meet_first_phase0_max,40
ds_mapper,bench_sync_meet_first_phase1_max,40
ds_mapper,bench_sync_meet_first_phase2_max,40
ds_mapper,bench_sync_meet_first_phase3_max,40
ds_mapper,bench_sync_meet_frame_words_phase0_max,40
ds_mapper,bench_sync_meet_frame_words_phase1_max,40
ds_mapper,bench_sync_meet_frame_words_phase2_max,40
ds_mapper,bench_sync_meet_frame_words_phase3_max,40
ds_mapper,bench_sync_meet_swap_phase0_max,40
ds_mapper,bench_sync_meet_swap_phase1_max,40
ds_mapper,bench_sync_meet_swap_phase2_max,40
ds_mapper,bench_sync_meet_swap_phase3_max,40
ds_mapper,bench_violation_fill_words,0
ds_mapper,cell_area_um2,6569.31
ds_mapper,core_area_um2,27929.2
ds_mapper,die_area_um2,29405.4
ds_mapper,excepted_endpoints,198
ds_mapper,exceptions,18
ds_mapper,hold_slack_ns,0.01316
ds_mapper,max_delays_ns,14.7059
ds_mapper,period_ns,0.941176
ds_mapper,power_mw,56.1839
ds_mapper,setup_slack_ns,0.08728
ds_mapper,synth_cells,33940
ds_mapper,timed_endpoints,43035
ds_mapper,wire_length_um,302546
