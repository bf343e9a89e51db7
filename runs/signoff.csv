name,figure,value
mirror_buffer-base,bench_cycles,6822
mirror_buffer-base,bench_snoops_per_kcycle,250
mirror_buffer-base,bench_uncontended_snoop_latency_cycles,8
mirror_buffer-base,bench_update_beats_per_kcycle,1000
mirror_buffer-base,cell_area_um2,919039
mirror_buffer-base,core_area_um2,3.60506e+06
mirror_buffer-base,die_area_um2,3.6864e+06
mirror_buffer-base,excepted_endpoints,15776
mirror_buffer-base,exceptions,17
mirror_buffer-base,hold_slack_ns,0.050614
mirror_buffer-base,max_delays_ns,47.299
mirror_buffer-base,period_ns,7.299
mirror_buffer-base,power_mw,67.9631
mirror_buffer-base,setup_slack_ns,0.009914
mirror_buffer-base,synth_cells,87953
mirror_buffer-base,timed_endpoints,33659
mirror_buffer-base,wire_length_um,5.14511e+06
mirror_buffer-final,bench_cycles,6822
mirror_buffer-final,bench_snoops_per_kcycle,250
mirror_buffer-final,bench_uncontended_snoop_latency_cycles,8
mirror_buffer-final,bench_update_beats_per_kcycle,1000
mirror_buffer-final,cell_area_um2,1.05313e+06
mirror_buffer-final,core_area_um2,3.60506e+06
mirror_buffer-final,die_area_um2,3.6864e+06
mirror_buffer-final,excepted_endpoints,17388
mirror_buffer-final,exceptions,17
mirror_buffer-final,hold_slack_ns,0.032137
mirror_buffer-final,max_delays_ns,47.299
mirror_buffer-final,period_ns,7.299
mirror_buffer-final,power_mw,83.6713
mirror_buffer-final,setup_slack_ns,-1.57644
mirror_buffer-final,synth_cells,95706
mirror_buffer-final,timed_endpoints,36751
mirror_buffer-final,wire_length_um,6.26283e+06
