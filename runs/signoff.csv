name,figure,value
ds_mapper,bench_alloc_fill_pct,100
ds_mapper,bench_cycles,48432
ds_mapper,bench_removed_fill_pct,100
ds_mapper,bench_slot_loop_start_idle_delay1,8
ds_mapper,bench_slot_loop_start_idle_delay2,16
ds_mapper,bench_sync_latency_cycles,31
ds_mapper,cell_area_um2,6428.8
ds_mapper,core_area_um2,27929.2
ds_mapper,die_area_um2,29405.4
ds_mapper,excepted_endpoints,192
ds_mapper,exceptions,18
ds_mapper,hold_slack_ns,0.013271
ds_mapper,max_delays_ns,14.7059
ds_mapper,period_ns,0.941176
ds_mapper,power_mw,56.42
ds_mapper,setup_slack_ns,0.098912
ds_mapper,synth_cells,33063
ds_mapper,timed_endpoints,42547
ds_mapper,wire_length_um,295251
