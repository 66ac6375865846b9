name,figure,value
tso,bench_gso64k_cycles,2180
tso,bench_gso64k_ts_cycles,2214
tso,cell_area_um2,15203.2
tso,core_area_um2,54894.4
tso,die_area_um2,57029.3
tso,excepted_endpoints,7032
tso,exceptions,14
tso,hold_slack_ns,0.007917
tso,max_delays_ns,10.909
tso,period_ns,0.909
tso,power_mw,236.065
tso,setup_slack_ns,0.008405
tso,synth_cells,99570
tso,timed_endpoints,64839
tso,wire_length_um,1.19354e+06
tso_b0,bench_gso64k_cycles,2180
tso_b0,bench_gso64k_ts_cycles,2214
tso_b0,cell_area_um2,15207.8
tso_b0,core_area_um2,54894.4
tso_b0,die_area_um2,57029.3
tso_b0,excepted_endpoints,7032
tso_b0,exceptions,14
tso_b0,hold_slack_ns,0.00512
tso_b0,max_delays_ns,10.87
tso_b0,period_ns,0.87
tso_b0,power_mw,241
tso_b0,setup_slack_ns,-0.01887
tso_b0,synth_cells,99570
tso_b0,timed_endpoints,64839
tso_b0,wire_length_um,1.19349e+06
