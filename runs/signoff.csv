name,figure,value
acl_engine,bench_latency_cycles,68
acl_engine,bench_lookups_per_us,53.571
acl_engine,cell_area_um2,3409.43
acl_engine,core_area_um2,154352
acl_engine,die_area_um2,155400
acl_engine,excepted_endpoints,916
acl_engine,exceptions,16
acl_engine,hold_slack_ns,0.015168
acl_engine,max_delays_ns,1
acl_engine,period_ns,1
acl_engine,power_mw,327.447
acl_engine,setup_slack_ns,0.021272
acl_engine,synth_cells,18425
acl_engine,timed_endpoints,22756
acl_engine,wire_length_um,463624
acl_slice,bench_latency_cycles,68
acl_slice,bench_lookups_per_us,53.571
acl_slice,cell_area_um2,4625.62
acl_slice,core_area_um2,15034.7
acl_slice,die_area_um2,15170
acl_slice,excepted_endpoints,0
acl_slice,exceptions,2
acl_slice,hold_slack_ns,0.009196
acl_slice,period_ns,1
acl_slice,power_mw,40.2276
acl_slice,setup_slack_ns,0.074439
acl_slice,synth_cells,25378
acl_slice,timed_endpoints,28940
acl_slice,wire_length_um,233920
