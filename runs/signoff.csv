name,figure,value
sack_bank,bench_arrival_rate_pct,100
sack_bank,bench_cycles,15947
sack_bank,bench_idle_eviction_cycles,10
sack_bank,bench_idle_latency_cycles,12
sack_bank,cell_area_um2,4538.74
sack_bank,core_area_um2,15111.4
sack_bank,die_area_um2,15648.1
sack_bank,excepted_endpoints,0
sack_bank,exceptions,4
sack_bank,hold_slack_ns,0.00948
sack_bank,period_ns,0.84
sack_bank,power_mw,28.899
sack_bank,setup_slack_ns,0.003273
sack_bank,synth_cells,23369
sack_bank,timed_endpoints,27447
sack_bank,wire_length_um,213115
sack_bank_eco,bench_arrival_rate_pct,100
sack_bank_eco,bench_cycles,15947
sack_bank_eco,bench_idle_eviction_cycles,10
sack_bank_eco,bench_idle_latency_cycles,12
sack_bank_eco,cell_area_um2,4543
sack_bank_eco,core_area_um2,15111.4
sack_bank_eco,die_area_um2,15648.1
sack_bank_eco,excepted_endpoints,0
sack_bank_eco,exceptions,4
sack_bank_eco,hold_slack_ns,0.00948
sack_bank_eco,period_ns,0.84
sack_bank_eco,power_mw,28.908
sack_bank_eco,setup_slack_ns,0.002667
sack_bank_eco,synth_cells,23370
sack_bank_eco,timed_endpoints,27463
sack_bank_eco,wire_length_um,213808
sack_cache,bench_arrival_rate_pct,100
sack_cache,bench_cycles,15947
sack_cache,bench_idle_eviction_cycles,10
sack_cache,bench_idle_latency_cycles,12
sack_cache,cell_area_um2,6831.68
sack_cache,core_area_um2,165457
sack_cache,die_area_um2,167265
sack_cache,excepted_endpoints,338
sack_cache,exceptions,16
sack_cache,hold_slack_ns,0.002139
sack_cache,max_delays_ns,2.84
sack_cache,period_ns,0.84
sack_cache,power_mw,242.407
sack_cache,setup_slack_ns,0
sack_cache,synth_cells,27075
sack_cache,timed_endpoints,47258
sack_cache,wire_length_um,618752
sack_cache_eco,bench_arrival_rate_pct,100
sack_cache_eco,bench_cycles,15947
sack_cache_eco,bench_idle_eviction_cycles,10
sack_cache_eco,bench_idle_latency_cycles,12
sack_cache_eco,cell_area_um2,6831.68
sack_cache_eco,core_area_um2,165457
sack_cache_eco,die_area_um2,167265
sack_cache_eco,excepted_endpoints,338
sack_cache_eco,exceptions,16
sack_cache_eco,hold_slack_ns,0.002139
sack_cache_eco,max_delays_ns,2.84
sack_cache_eco,period_ns,0.84
sack_cache_eco,power_mw,242.483
sack_cache_eco,setup_slack_ns,0
sack_cache_eco,synth_cells,27075
sack_cache_eco,timed_endpoints,47322
sack_cache_eco,wire_length_um,618752
