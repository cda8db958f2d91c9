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
ds_mapper_eco,bench_alloc_fill_pct,100
ds_mapper_eco,bench_cycles,40629
ds_mapper_eco,bench_removed_fill_pct,100
ds_mapper_eco,bench_sync_latency_cycles,31
ds_mapper_eco,cell_area_um2,6891.57
ds_mapper_eco,core_area_um2,28047.2
ds_mapper_eco,die_area_um2,29526.9
ds_mapper_eco,excepted_endpoints,192
ds_mapper_eco,exceptions,18
ds_mapper_eco,hold_slack_ns,0.013653
ds_mapper_eco,max_delays_ns,14.7059
ds_mapper_eco,period_ns,0.941176
ds_mapper_eco,power_mw,60.2021
ds_mapper_eco,setup_slack_ns,0.090662
ds_mapper_eco,synth_cells,39949
ds_mapper_eco,timed_endpoints,40974
ds_mapper_eco,wire_length_um,334603
