name,figure,value
rtr,bench_cycles_per_packet,160.18
rtr,bench_latency_cycles,21.89
rtr,cell_area_um2,2.19806e+06
rtr,core_area_um2,4.2758e+06
rtr,die_area_um2,4.36469e+06
rtr,excepted_endpoints,18372
rtr,exceptions,31
rtr,hold_slack_ns,-0.07477
rtr,max_delays_ns,82.5
rtr,period_ns,7.5
rtr,power_mw,146.007
rtr,setup_slack_ns,-1.31904
rtr,synth_cells,97534
rtr,timed_endpoints,81908
rtr,wire_length_um,1.05469e+07
