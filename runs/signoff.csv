name,figure,value
rtr,bench_cycles_per_packet,160.18
rtr,bench_latency_cycles,21.95
rtr,cell_area_um2,2.21698e+06
rtr,core_area_um2,4.2758e+06
rtr,die_area_um2,4.36469e+06
rtr,excepted_endpoints,18376
rtr,exceptions,31
rtr,hold_slack_ns,-0.112518
rtr,max_delays_ns,82.5
rtr,period_ns,7.5
rtr,power_mw,144.726
rtr,setup_slack_ns,-1.62262
rtr,synth_cells,95907
rtr,timed_endpoints,82486
rtr,wire_length_um,9.98843e+06
