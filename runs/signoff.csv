name,figure,value
pienza_stw,bench_cycles,51824
pienza_stw,bench_head_bits_per_cycle,1
pienza_stw,bench_sample_latency_cycles,10.8
pienza_stw,cell_area_um2,491428
pienza_stw,core_area_um2,2.56871e+06
pienza_stw,die_area_um2,7.10756e+06
pienza_stw,excepted_endpoints,1584
pienza_stw,exceptions,24
pienza_stw,hold_slack_ns,0.098128
pienza_stw,max_delays_ns,36.666
pienza_stw,multicycles,10
pienza_stw,period_ns,8.333
pienza_stw,power_mw,32.737
pienza_stw,setup_slack_ns,0.828519
pienza_stw,synth_cells,23343
pienza_stw,timed_endpoints,41763
pienza_stw,wire_length_um,2.11257e+06
