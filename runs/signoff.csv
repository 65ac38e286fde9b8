name,figure,value
pienza_stw,bench_cycles,51824
pienza_stw,bench_head_bits_per_cycle,1
pienza_stw,bench_sample_latency_cycles,10.8
pienza_stw,cell_area_um2,494992
pienza_stw,core_area_um2,2.56871e+06
pienza_stw,die_area_um2,7.10756e+06
pienza_stw,excepted_endpoints,1220
pienza_stw,exceptions,22
pienza_stw,hold_slack_ns,0.091259
pienza_stw,max_delays_ns,8.333
pienza_stw,multicycles,10
pienza_stw,period_ns,8.333
pienza_stw,power_mw,32.8752
pienza_stw,setup_slack_ns,0.79694
pienza_stw,synth_cells,23448
pienza_stw,timed_endpoints,41745
pienza_stw,wire_length_um,2.11264e+06
