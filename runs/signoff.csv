name,figure,value
spike_router,bench_core_latency_cycles,11
spike_router,bench_hop_cycles,2
spike_router,bench_lane_latency_cycles,4
spike_router,bench_spike_rate_msps,320
spike_router,bench_workload_end_ns,173894
spike_router,bench_workload_start_ns,155144
spike_router,cell_area_um2,219297
spike_router,core_area_um2,460747
spike_router,die_area_um2,476212
spike_router,excepted_endpoints,0
spike_router,exceptions,2
spike_router,hold_slack_ns,0.047448
spike_router,period_ns,12.5
spike_router,power_mw,6.79183
spike_router,setup_slack_ns,0.617739
spike_router,synth_cells,14942
spike_router,timed_endpoints,23268
spike_router,wire_length_um,920081
