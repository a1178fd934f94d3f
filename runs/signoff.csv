name,figure,value
ijiraq_idwt,bench_cycles,82952
ijiraq_idwt,bench_pixels_per_kcycle,881
ijiraq_idwt,cell_area_um2,13433.2
ijiraq_idwt,core_area_um2,325869
ijiraq_idwt,die_area_um2,330870
ijiraq_idwt,excepted_endpoints,672
ijiraq_idwt,exceptions,12
ijiraq_idwt,hold_slack_ns,-0.09073
ijiraq_idwt,max_delays_ns,10.943
ijiraq_idwt,period_ns,0.943
ijiraq_idwt,power_mw,201.196
ijiraq_idwt,setup_slack_ns,-0.200732
ijiraq_idwt,synth_cells,80850
ijiraq_idwt,timed_endpoints,71721
ijiraq_idwt,wire_length_um,2.52834e+06
