name,figure,value
sanaga_oam-base,bench_ingress_beats_per_kcycle,1000
sanaga_oam-base,bench_sweep_cycles,1024
sanaga_oam-base,bench_switch_us,12487
sanaga_oam-base,cell_area_um2,342975
sanaga_oam-base,core_area_um2,5.91013e+06
sanaga_oam-base,die_area_um2,6.11534e+06
sanaga_oam-base,excepted_endpoints,11090
sanaga_oam-base,exceptions,16
sanaga_oam-base,hold_slack_ns,0.105859
sanaga_oam-base,max_delays_ns,9.6
sanaga_oam-base,period_ns,9.615
sanaga_oam-base,power_mw,236.621
sanaga_oam-base,setup_slack_ns,0.836182
sanaga_oam-base,synth_cells,16299
sanaga_oam-base,timed_endpoints,38569
sanaga_oam-base,wire_length_um,3.1977e+06
sanaga_oam_125,bench_ingress_beats_per_kcycle,1000
sanaga_oam_125,bench_sweep_cycles,1024
sanaga_oam_125,bench_switch_us,12471
sanaga_oam_125,cell_area_um2,377007
sanaga_oam_125,core_area_um2,5.91013e+06
sanaga_oam_125,die_area_um2,6.11534e+06
sanaga_oam_125,excepted_endpoints,12080
sanaga_oam_125,exceptions,16
sanaga_oam_125,hold_slack_ns,0.107894
sanaga_oam_125,max_delays_ns,8
sanaga_oam_125,period_ns,8
sanaga_oam_125,power_mw,289.295
sanaga_oam_125,setup_slack_ns,0.282027
sanaga_oam_125,synth_cells,18238
sanaga_oam_125,timed_endpoints,41757
sanaga_oam_125,wire_length_um,3.59454e+06
sanaga_oam_final,bench_ingress_beats_per_kcycle,1000
sanaga_oam_final,bench_sweep_cycles,1024
sanaga_oam_final,bench_switch_us,12487
sanaga_oam_final,cell_area_um2,373805
sanaga_oam_final,core_area_um2,5.91013e+06
sanaga_oam_final,die_area_um2,6.11534e+06
sanaga_oam_final,excepted_endpoints,12260
sanaga_oam_final,exceptions,16
sanaga_oam_final,hold_slack_ns,0.108858
sanaga_oam_final,max_delays_ns,9.6
sanaga_oam_final,period_ns,9.615
sanaga_oam_final,power_mw,240.328
sanaga_oam_final,setup_slack_ns,0.947497
sanaga_oam_final,synth_cells,18124
sanaga_oam_final,timed_endpoints,41737
sanaga_oam_final,wire_length_um,3.49552e+06
sanaga_oam_final_m1,bench_ingress_beats_per_kcycle,1000
sanaga_oam_final_m1,bench_sweep_cycles,1024
sanaga_oam_final_m1,bench_switch_us,12487
sanaga_oam_final_m1,cell_area_um2,373805
sanaga_oam_final_m1,core_area_um2,5.91013e+06
sanaga_oam_final_m1,die_area_um2,6.11534e+06
sanaga_oam_final_m1,excepted_endpoints,12262
sanaga_oam_final_m1,exceptions,16
sanaga_oam_final_m1,hold_slack_ns,0.108853
sanaga_oam_final_m1,max_delays_ns,9.6
sanaga_oam_final_m1,period_ns,9.615
sanaga_oam_final_m1,power_mw,240.336
sanaga_oam_final_m1,setup_slack_ns,0.94265
sanaga_oam_final_m1,synth_cells,18150
sanaga_oam_final_m1,timed_endpoints,41741
sanaga_oam_final_m1,wire_length_um,3.49677e+06
