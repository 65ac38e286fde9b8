name,figure,value
pienza_stw,bench_cycles,51704
pienza_stw,bench_head_bits_per_cycle,1
pienza_stw,bench_sample_latency_cycles,11.3
pienza_stw,cell_area_um2,523505
pienza_stw,core_area_um2,2.66656e+06
pienza_stw,die_area_um2,7.10756e+06
pienza_stw,excepted_endpoints,1508
pienza_stw,exceptions,22
pienza_stw,hold_slack_ns,0.087405
pienza_stw,max_delays_ns,8.333
pienza_stw,multicycles,10
pienza_stw,period_ns,8.333
pienza_stw,power_mw,36.0701
pienza_stw,setup_slack_ns,0.777161
pienza_stw,synth_cells,28170
pienza_stw,timed_endpoints,41436
pienza_stw,wire_length_um,2.20455e+06
