name,figure,value
tso,bench_gso64k_cycles,2181
tso,bench_gso64k_ts_cycles,2215
tso,cell_area_um2,13707.7
tso,core_area_um2,54894.4
tso,die_area_um2,57029.3
tso,excepted_endpoints,6556
tso,exceptions,14
tso,hold_slack_ns,0.005233
tso,max_delays_ns,10.909
tso,period_ns,0.909
tso,power_mw,235.79
tso,setup_slack_ns,-0.047218
tso,synth_cells,87235
tso,timed_endpoints,62245
tso,wire_length_um,1.08885e+06
