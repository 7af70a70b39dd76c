name,figure,value
dmap,bench_lane_mbaud,1062.7
dmap,bench_latency_cycles,139
dmap,cell_area_um2,7277.93
dmap,core_area_um2,14360
dmap,die_area_um2,15726.8
dmap,excepted_endpoints,3766
dmap,exceptions,27
dmap,hold_slack_ns,0.009616
dmap,max_delays_ns,14.941
dmap,period_ns,0.941
dmap,power_mw,59.8972
dmap,setup_slack_ns,0.020082
dmap,synth_cells,41575
dmap,timed_endpoints,34230
dmap,wire_length_um,231459
