name,figure,value
mti,bench_latency_cycles,71
mti,bench_tests_per_kcycle,333.3
mti,cell_area_um2,6135.61
mti,core_area_um2,116498
mti,die_area_um2,117600
mti,excepted_endpoints,700
mti,exceptions,14
mti,hold_slack_ns,-0.006008
mti,max_delays_ns,0.889
mti,period_ns,0.889
mti,power_mw,212.422
mti,setup_slack_ns,-0.011127
mti,synth_cells,21661
mti,timed_endpoints,62997
mti,wire_length_um,1.01428e+06
mti_pair,bench_tests_per_kcycle,333.3
mti_pair,cell_area_um2,0
mti_pair,core_area_um2,0
mti_pair,die_area_um2,235200
mti_pair,wire_length_um,0
mti_tile,bench_latency_cycles,71
mti_tile,bench_tests_per_kcycle,333.3
mti_tile,cell_area_um2,5293.6
mti_tile,core_area_um2,8305.7
mti_tile,die_area_um2,8704.14
mti_tile,excepted_endpoints,0
mti_tile,exceptions,6
mti_tile,hold_slack_ns,0.011573
mti_tile,period_ns,0.889
mti_tile,power_mw,15.3902
mti_tile,setup_slack_ns,0.021271
mti_tile,synth_cells,34414
mti_tile,timed_endpoints,26286
mti_tile,wire_length_um,191614
