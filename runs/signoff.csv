name,figure,value
aqaba_wpa,bench_bytes_per_core_cycle,31.767
aqaba_wpa,bench_bytes_per_core_cycle_full_250,32
aqaba_wpa,bench_bytes_per_core_cycle_full_255,32
aqaba_wpa,bench_bytes_per_core_cycle_mix_250,30.682
aqaba_wpa,bench_bytes_per_core_cycle_mix_255,30.913
aqaba_wpa,bench_bytes_per_core_cycle_partial_250,27.793
aqaba_wpa,bench_bytes_per_core_cycle_partial_255,27.307
aqaba_wpa,bench_bytes_per_core_cycle_push_250,32
aqaba_wpa,bench_bytes_per_core_cycle_push_255,32
aqaba_wpa,bench_packed128_bytes_per_core_cycle,21.306
aqaba_wpa,bench_snoop_cycles,4
aqaba_wpa,cell_area_um2,17064.8
aqaba_wpa,core_area_um2,35283.6
aqaba_wpa,die_area_um2,36578.3
aqaba_wpa,excepted_endpoints,12
aqaba_wpa,exceptions,8
aqaba_wpa,hold_slack_ns,-0.031743
aqaba_wpa,max_delays_ns,1
aqaba_wpa,period_ns,1
aqaba_wpa,power_mw,143.443
aqaba_wpa,setup_slack_ns,-0.136628
aqaba_wpa,synth_cells,100824
aqaba_wpa,timed_endpoints,80894
aqaba_wpa,wire_length_um,1.45628e+06
