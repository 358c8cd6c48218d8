name,figure,value
tellin_cpe,bench_fetches_per_us,15.36
tellin_cpe,bench_hit_latency_cycles,5
tellin_cpe,bench_hit_stream_end_ns,23431.5
tellin_cpe,bench_hit_stream_start_ns,9882.9
tellin_cpe,bench_lookup_mps,450.04
tellin_cpe,bench_update_mps,450.05
tellin_cpe,cell_area_um2,10681.4
tellin_cpe,core_area_um2,54777
tellin_cpe,die_area_um2,56900.6
tellin_cpe,excepted_endpoints,4298
tellin_cpe,exceptions,9
tellin_cpe,hold_slack_ns,0.008547
tellin_cpe,max_delays_ns,13.333
tellin_cpe,period_ns,1.111
tellin_cpe,power_mw,114.912
tellin_cpe,setup_slack_ns,0.089416
tellin_cpe,synth_cells,50681
tellin_cpe,timed_endpoints,64892
tellin_cpe,wire_length_um,1.07231e+06
tellin_cpe_1ghz,bench_fetches_per_us,17.07
tellin_cpe_1ghz,bench_forward_latency_cycles,24
tellin_cpe_1ghz,bench_hit_latency_cycles,5
tellin_cpe_1ghz,bench_hit_stream_end_ns,21090.5
tellin_cpe_1ghz,bench_hit_stream_start_ns,8895.5
tellin_cpe_1ghz,bench_lookup_mps,500
tellin_cpe_1ghz,bench_update_mps,500
tellin_cpe_1ghz,cell_area_um2,10671.7
tellin_cpe_1ghz,core_area_um2,54777
tellin_cpe_1ghz,die_area_um2,56900.6
tellin_cpe_1ghz,excepted_endpoints,4434
tellin_cpe_1ghz,exceptions,9
tellin_cpe_1ghz,hold_slack_ns,0.003862
tellin_cpe_1ghz,max_delays_ns,13
tellin_cpe_1ghz,period_ns,1
tellin_cpe_1ghz,power_mw,127.508
tellin_cpe_1ghz,setup_slack_ns,0.047352
tellin_cpe_1ghz,synth_cells,52659
tellin_cpe_1ghz,timed_endpoints,66020
tellin_cpe_1ghz,wire_length_um,1.07786e+06
tellin_cpe_compact,bench_fetches_per_us,15.36
tellin_cpe_compact,bench_forward_latency_cycles,24
tellin_cpe_compact,bench_hit_latency_cycles,5
tellin_cpe_compact,bench_hit_stream_end_ns,23431.5
tellin_cpe_compact,bench_hit_stream_start_ns,9882.9
tellin_cpe_compact,bench_lookup_mps,450.04
tellin_cpe_compact,bench_update_mps,450.05
tellin_cpe_compact,cell_area_um2,10728.9
tellin_cpe_compact,core_area_um2,46386.3
tellin_cpe_compact,die_area_um2,48306.5
tellin_cpe_compact,excepted_endpoints,4364
tellin_cpe_compact,exceptions,9
tellin_cpe_compact,hold_slack_ns,0.00573
tellin_cpe_compact,max_delays_ns,13.333
tellin_cpe_compact,period_ns,1.111
tellin_cpe_compact,power_mw,116.055
tellin_cpe_compact,setup_slack_ns,0.086824
tellin_cpe_compact,synth_cells,52064
tellin_cpe_compact,timed_endpoints,65816
tellin_cpe_compact,wire_length_um,1.13886e+06
tellin_cpe_eco,bench_fetches_per_us,15.36
tellin_cpe_eco,bench_forward_latency_cycles,24
tellin_cpe_eco,bench_hit_latency_cycles,5
tellin_cpe_eco,bench_hit_stream_end_ns,23431.5
tellin_cpe_eco,bench_hit_stream_start_ns,9882.9
tellin_cpe_eco,bench_lookup_mps,450.04
tellin_cpe_eco,bench_update_mps,450.05
tellin_cpe_eco,cell_area_um2,10816.7
tellin_cpe_eco,core_area_um2,54777
tellin_cpe_eco,die_area_um2,56900.6
tellin_cpe_eco,excepted_endpoints,4300
tellin_cpe_eco,exceptions,9
tellin_cpe_eco,hold_slack_ns,0.002638
tellin_cpe_eco,max_delays_ns,13.333
tellin_cpe_eco,period_ns,1.111
tellin_cpe_eco,power_mw,115.146
tellin_cpe_eco,setup_slack_ns,0.071845
tellin_cpe_eco,synth_cells,51344
tellin_cpe_eco,timed_endpoints,65208
tellin_cpe_eco,wire_length_um,1.12337e+06
tellin_cpe_metal,bench_fetches_per_us,15.36
tellin_cpe_metal,bench_forward_latency_cycles,24
tellin_cpe_metal,bench_hit_latency_cycles,5
tellin_cpe_metal,bench_hit_stream_end_ns,23431.5
tellin_cpe_metal,bench_hit_stream_start_ns,9882.9
tellin_cpe_metal,bench_lookup_mps,450.04
tellin_cpe_metal,bench_update_mps,450.05
tellin_cpe_metal,cell_area_um2,10926.5
tellin_cpe_metal,core_area_um2,54777
tellin_cpe_metal,die_area_um2,56900.6
tellin_cpe_metal,excepted_endpoints,4364
tellin_cpe_metal,exceptions,9
tellin_cpe_metal,hold_slack_ns,0.005392
tellin_cpe_metal,max_delays_ns,13.333
tellin_cpe_metal,period_ns,1.111
tellin_cpe_metal,power_mw,115.39
tellin_cpe_metal,setup_slack_ns,0.081674
tellin_cpe_metal,synth_cells,52064
tellin_cpe_metal,timed_endpoints,65816
tellin_cpe_metal,wire_length_um,1.10002e+06
tellin_cpe_wide,bench_fetches_per_us,15.36
tellin_cpe_wide,bench_forward_latency_cycles,24
tellin_cpe_wide,bench_hit_latency_cycles,5
tellin_cpe_wide,bench_hit_stream_end_ns,23431.5
tellin_cpe_wide,bench_hit_stream_start_ns,9882.9
tellin_cpe_wide,bench_lookup_mps,450.04
tellin_cpe_wide,bench_update_mps,450.05
tellin_cpe_wide,cell_area_um2,10662.3
tellin_cpe_wide,core_area_um2,46386.3
tellin_cpe_wide,die_area_um2,48306.5
tellin_cpe_wide,excepted_endpoints,4364
tellin_cpe_wide,exceptions,9
tellin_cpe_wide,hold_slack_ns,0.006316
tellin_cpe_wide,max_delays_ns,13.333
tellin_cpe_wide,period_ns,1.111
tellin_cpe_wide,power_mw,99.7394
tellin_cpe_wide,setup_slack_ns,0.05394
tellin_cpe_wide,synth_cells,51900
tellin_cpe_wide,timed_endpoints,65702
tellin_cpe_wide,wire_length_um,1.06181e+06
