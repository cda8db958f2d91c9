name,figure,value
ds_mapper,bench_alloc_fill_pct,100
ds_mapper,bench_cycles,40629
ds_mapper,bench_sync_latency_cycles,31
ds_mapper,cell_area_um2,6248.97
ds_mapper,core_area_um2,28047.2
ds_mapper,die_area_um2,29526.9
ds_mapper,excepted_endpoints,192
ds_mapper,exceptions,18
ds_mapper,hold_slack_ns,0.01356
ds_mapper,max_delays_ns,14.7059
ds_mapper,period_ns,0.941176
ds_mapper,power_mw,59.8061
ds_mapper,setup_slack_ns,0.09073
ds_mapper,synth_cells,36515
ds_mapper,timed_endpoints,37798
ds_mapper,wire_length_um,293579
