name,figure,value
idwt_engine,bench_cycles,82952
idwt_engine,bench_pixels_per_kcycle,881
idwt_engine,cell_area_um2,16562.8
idwt_engine,core_area_um2,35855.1
idwt_engine,die_area_um2,37721.4
idwt_engine,excepted_endpoints,0
idwt_engine,exceptions,4
idwt_engine,hold_slack_ns,0.005923
idwt_engine,period_ns,0.943
idwt_engine,power_mw,41.5709
idwt_engine,setup_slack_ns,0.002243
idwt_engine,synth_cells,101325
idwt_engine,timed_endpoints,83770
idwt_engine,wire_length_um,645560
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
