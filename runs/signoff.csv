name,figure,value
home_engine,bench_contexts,48
home_engine,bench_cycles,43123
home_engine,bench_microinstructions_per_request,4.193
home_engine,bench_requests_per_kcycle,177.7
home_engine,bench_wake_cycles,3
home_engine,bench_writeback_cycles,4
home_engine,cell_area_um2,9400.29
home_engine,core_area_um2,49175.9
home_engine,die_area_um2,50152.4
home_engine,excepted_endpoints,4122
home_engine,exceptions,9
home_engine,hold_slack_ns,0.001551
home_engine,max_delays_ns,11.111
home_engine,period_ns,1.111
home_engine,power_mw,94.1069
home_engine,setup_slack_ns,0.057044
home_engine,synth_cells,47819
home_engine,throughput_ratio,1.0662
home_engine,timed_endpoints,57941
home_engine,wire_length_um,809058
home_engine_1g,bench_contexts,48
home_engine_1g,bench_cycles,46060
home_engine_1g,bench_microinstructions_per_request,4.187
home_engine_1g,bench_requests_per_kcycle,177.69
home_engine_1g,bench_wake_cycles,3
home_engine_1g,bench_writeback_cycles,4
home_engine_1g,cell_area_um2,9447.75
home_engine_1g,core_area_um2,49175.9
home_engine_1g,die_area_um2,50152.4
home_engine_1g,excepted_endpoints,4126
home_engine_1g,exceptions,9
home_engine_1g,hold_slack_ns,0.009003
home_engine_1g,max_delays_ns,11
home_engine_1g,period_ns,1
home_engine_1g,power_mw,24.8044
home_engine_1g,setup_slack_ns,0.026227
home_engine_1g,synth_cells,48748
home_engine_1g,throughput_ratio,1.06614
home_engine_1g,timed_endpoints,58012
home_engine_1g,wire_length_um,813829
home_engine_1g-2.0,bench_contexts,48
home_engine_1g-2.0,bench_cycles,46060
home_engine_1g-2.0,bench_microinstructions_per_request,4.187
home_engine_1g-2.0,bench_requests_per_kcycle,177.69
home_engine_1g-2.0,bench_wake_cycles,3
home_engine_1g-2.0,bench_writeback_cycles,4
home_engine_1g-2.0,cell_area_um2,9534.62
home_engine_1g-2.0,core_area_um2,49175.9
home_engine_1g-2.0,die_area_um2,50152.4
home_engine_1g-2.0,excepted_endpoints,4128
home_engine_1g-2.0,exceptions,9
home_engine_1g-2.0,hold_slack_ns,0.012506
home_engine_1g-2.0,max_delays_ns,11
home_engine_1g-2.0,period_ns,1
home_engine_1g-2.0,power_mw,104.1
home_engine_1g-2.0,setup_slack_ns,0.014637
home_engine_1g-2.0,synth_cells,48431
home_engine_1g-2.0,throughput_ratio,1.06614
home_engine_1g-2.0,timed_endpoints,57945
home_engine_1g-2.0,wire_length_um,809897
home_engine_eco1,bench_contexts,48
home_engine_eco1,bench_cycles,43123
home_engine_eco1,bench_microinstructions_per_request,4.193
home_engine_eco1,bench_requests_per_kcycle,177.7
home_engine_eco1,bench_wake_cycles,3
home_engine_eco1,bench_writeback_cycles,4
home_engine_eco1,cell_area_um2,9400.29
home_engine_eco1,core_area_um2,49175.9
home_engine_eco1,die_area_um2,50152.4
home_engine_eco1,excepted_endpoints,4128
home_engine_eco1,exceptions,9
home_engine_eco1,hold_slack_ns,0.001175
home_engine_eco1,max_delays_ns,11.111
home_engine_eco1,period_ns,1.111
home_engine_eco1,power_mw,94.107
home_engine_eco1,setup_slack_ns,0.057044
home_engine_eco1,synth_cells,48396
home_engine_eco1,throughput_ratio,1.0662
home_engine_eco1,timed_endpoints,57945
home_engine_eco1,wire_length_um,809492
home_engine_eco2,bench_contexts,48
home_engine_eco2,bench_cycles,43123
home_engine_eco2,bench_microinstructions_per_request,4.193
home_engine_eco2,bench_requests_per_kcycle,177.7
home_engine_eco2,bench_wake_cycles,3
home_engine_eco2,bench_writeback_cycles,4
home_engine_eco2,cell_area_um2,9400.29
home_engine_eco2,core_area_um2,49175.9
home_engine_eco2,die_area_um2,50152.4
home_engine_eco2,excepted_endpoints,4128
home_engine_eco2,exceptions,9
home_engine_eco2,hold_slack_ns,0.00102
home_engine_eco2,max_delays_ns,11.111
home_engine_eco2,period_ns,1.111
home_engine_eco2,power_mw,94.1077
home_engine_eco2,setup_slack_ns,0.057044
home_engine_eco2,synth_cells,48379
home_engine_eco2,throughput_ratio,1.0662
home_engine_eco2,timed_endpoints,57945
home_engine_eco2,wire_length_um,809570
