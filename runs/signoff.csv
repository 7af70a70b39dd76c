name,figure,value
dmap,bench_lane_mbaud,1062.7
dmap,bench_latency_cycles,139
dmap,cell_area_um2,7430.77
dmap,core_area_um2,14360
dmap,die_area_um2,15726.8
dmap,excepted_endpoints,3812
dmap,exceptions,27
dmap,hold_slack_ns,0.009435
dmap,max_delays_ns,14.941
dmap,period_ns,0.941
dmap,power_mw,60.6347
dmap,setup_slack_ns,0.036599
dmap,synth_cells,41581
dmap,timed_endpoints,34470
dmap,wire_length_um,233017
dmap_compact,bench_lane_mbaud,1062.7
dmap_compact,bench_latency_cycles,139
dmap_compact,cell_area_um2,7356.62
dmap_compact,core_area_um2,12709.1
dmap_compact,die_area_um2,13996.8
dmap_compact,excepted_endpoints,3804
dmap_compact,exceptions,27
dmap_compact,hold_slack_ns,0.012474
dmap_compact,max_delays_ns,14.941
dmap_compact,period_ns,0.941
dmap_compact,power_mw,60.3105
dmap_compact,setup_slack_ns,0.023739
dmap_compact,synth_cells,41581
dmap_compact,timed_endpoints,34614
dmap_compact,wire_length_um,224544
dmap_fast,bench_lane_mbaud,1187.65
dmap_fast,bench_latency_cycles,139
dmap_fast,cell_area_um2,7543.97
dmap_fast,core_area_um2,14360
dmap_fast,die_area_um2,15726.8
dmap_fast,excepted_endpoints,3808
dmap_fast,exceptions,27
dmap_fast,hold_slack_ns,0.012283
dmap_fast,max_delays_ns,14.842
dmap_fast,period_ns,0.842
dmap_fast,power_mw,66.9089
dmap_fast,setup_slack_ns,0.028032
dmap_fast,synth_cells,43219
dmap_fast,timed_endpoints,34814
dmap_fast,wire_length_um,231674
dmap_low_power,bench_lane_mbaud,1062.7
dmap_low_power,bench_latency_cycles,139
dmap_low_power,cell_area_um2,7337.73
dmap_low_power,core_area_um2,14360
dmap_low_power,die_area_um2,15726.8
dmap_low_power,excepted_endpoints,3832
dmap_low_power,exceptions,27
dmap_low_power,hold_slack_ns,0.008806
dmap_low_power,max_delays_ns,14.941
dmap_low_power,period_ns,0.941
dmap_low_power,power_mw,49.8108
dmap_low_power,setup_slack_ns,0.025386
dmap_low_power,synth_cells,41590
dmap_low_power,timed_endpoints,34498
dmap_low_power,wire_length_um,229461
