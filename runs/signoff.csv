name,figure,value
rtr,bench_cycles_per_packet,160.18
rtr,bench_latency_cycles,21.95
rtr,cell_area_um2,2.18394e+06
rtr,core_area_um2,4.2758e+06
rtr,die_area_um2,4.36469e+06
rtr,excepted_endpoints,18357
rtr,exceptions,31
rtr,hold_slack_ns,-0.065508
rtr,max_delays_ns,82.5
rtr,period_ns,7.5
rtr,power_mw,145.087
rtr,setup_slack_ns,-1.24142
rtr,synth_cells,95208
rtr,timed_endpoints,82443
rtr,wire_length_um,9.71208e+06
