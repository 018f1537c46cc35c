name,figure,value
home_engine,bench_contexts,48
home_engine,bench_cycles,45679
home_engine,bench_microinstructions_per_request,9.19
home_engine,bench_requests_per_kcycle,108.6
home_engine,bench_wake_cycles,3
home_engine,bench_writeback_cycles,4
home_engine,cell_area_um2,9487.41
home_engine,core_area_um2,49175.9
home_engine,die_area_um2,50152.4
home_engine,excepted_endpoints,2290
home_engine,exceptions,9
home_engine,hold_slack_ns,0.005901
home_engine,max_delays_ns,11.111
home_engine,period_ns,1.111
home_engine,power_mw,137.201
home_engine,setup_slack_ns,0.016978
home_engine,synth_cells,50205
home_engine,throughput_ratio,0.998034
home_engine,timed_endpoints,54855
home_engine,wire_length_um,795792
