name,figure,value
pienza_stw,bench_cycles,51824
pienza_stw,bench_head_bits_per_cycle,1
pienza_stw,bench_sample_latency_cycles,10.8
pienza_stw,cell_area_um2,522411
pienza_stw,core_area_um2,2.66656e+06
pienza_stw,die_area_um2,7.10756e+06
pienza_stw,excepted_endpoints,1340
pienza_stw,exceptions,22
pienza_stw,hold_slack_ns,0.086673
pienza_stw,max_delays_ns,8.333
pienza_stw,multicycles,10
pienza_stw,period_ns,8.333
pienza_stw,power_mw,35.7548
pienza_stw,setup_slack_ns,0.821995
pienza_stw,synth_cells,28196
pienza_stw,timed_endpoints,41336
pienza_stw,wire_length_um,2.19575e+06
