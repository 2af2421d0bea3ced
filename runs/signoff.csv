name,figure,value
spike_fabric,bench_core_latency_cycles,11
spike_fabric,bench_hop_cycles,2
spike_fabric,bench_lane_latency_cycles,4
spike_fabric,bench_spike_rate_msps,320
spike_fabric,bench_workload_end_ns,173894
spike_fabric,bench_workload_start_ns,155144
spike_fabric,cell_area_um2,344717
spike_fabric,core_area_um2,8.07426e+06
spike_fabric,die_area_um2,8.14531e+06
spike_fabric,excepted_endpoints,8
spike_fabric,exceptions,6
spike_fabric,hold_slack_ns,0.051879
spike_fabric,max_delays_ns,5
spike_fabric,period_ns,12.5
spike_fabric,power_mw,202.255
spike_fabric,setup_slack_ns,0.073904
spike_fabric,synth_cells,15583
spike_fabric,timed_endpoints,26771
spike_fabric,wire_length_um,3.39892e+06
spike_router,bench_core_latency_cycles,11
spike_router,bench_hop_cycles,2
spike_router,bench_lane_latency_cycles,4
spike_router,bench_north_lookups_per_cycle,1
spike_router,bench_south_lookups_per_cycle,1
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
spike_router,power_mw,6.79042
spike_router,setup_slack_ns,0.617739
spike_router,synth_cells,14942
spike_router,timed_endpoints,23268
spike_router,wire_length_um,920081
