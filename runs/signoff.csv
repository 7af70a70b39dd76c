name,figure,value
dmap,bench_lane_mbaud,1062.7
dmap,bench_latency_cycles,139
dmap,cell_area_um2,7166.13
dmap,core_area_um2,14360
dmap,die_area_um2,15726.8
dmap,excepted_endpoints,3620
dmap,exceptions,27
dmap,hold_slack_ns,0.009595
dmap,max_delays_ns,14.941
dmap,period_ns,0.941
dmap,power_mw,60.7787
dmap,setup_slack_ns,0.017573
dmap,synth_cells,40983
dmap,timed_endpoints,33940
dmap,wire_length_um,225570
