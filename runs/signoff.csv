name,figure,value
dmap,bench_lane_mbaud,1062.7
dmap,bench_latency_cycles,139
dmap,cell_area_um2,7520.83
dmap,core_area_um2,14360
dmap,die_area_um2,15726.8
dmap,excepted_endpoints,3658
dmap,exceptions,27
dmap,hold_slack_ns,0.009671
dmap,max_delays_ns,14.941
dmap,period_ns,0.941
dmap,power_mw,61.5853
dmap,setup_slack_ns,0.027886
dmap,synth_cells,41944
dmap,timed_endpoints,34864
dmap,wire_length_um,230275
