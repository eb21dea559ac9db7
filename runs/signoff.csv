name,figure,value
rib_slice,bench_cycles,3719
rib_slice,bench_list_update_pct,100
rib_slice,bench_returns_per_kcycle,3526
rib_slice,bench_virus_end_ns,26589
rib_slice,bench_virus_start_ns,11765
rib_slice,cell_area_um2,325618
rib_slice,core_area_um2,1.57545e+06
rib_slice,die_area_um2,1.57545e+06
rib_slice,excepted_endpoints,0
rib_slice,exceptions,10
rib_slice,hold_slack_ns,0.05972
rib_slice,period_ns,8.5106
rib_slice,power_mw,54.0954
rib_slice,setup_slack_ns,0.144219
rib_slice,synth_cells,11108
rib_slice,timed_endpoints,25266
rib_slice,wire_length_um,1.41103e+06
rib_top,bench_cycles,3719
rib_top,bench_list_update_pct,100
rib_top,bench_returns_per_kcycle,3526
rib_top,bench_virus_end_ns,26589
rib_top,bench_virus_start_ns,11765
rib_top,cell_area_um2,471111
rib_top,core_area_um2,8.10046e+06
rib_top,die_area_um2,8.41227e+06
rib_top,die_aspect,1.5
rib_top,excepted_endpoints,810
rib_top,exceptions,25
rib_top,hold_slack_ns,0.025914
rib_top,max_delays_ns,25.5
rib_top,multicycles,5
rib_top,period_ns,8.5106
rib_top,power_mw,265.557
rib_top,setup_slack_ns,0.144009
rib_top,synth_cells,17838
rib_top,timed_endpoints,31033
rib_top,wire_length_um,2.27627e+06
