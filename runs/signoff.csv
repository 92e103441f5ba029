name,figure,value
sanaga_oam-base,bench_ingress_beats_per_kcycle,1000
sanaga_oam-base,bench_sweep_cycles,1024
sanaga_oam-base,bench_switch_us,12487
sanaga_oam-base,cell_area_um2,337514
sanaga_oam-base,core_area_um2,5.91013e+06
sanaga_oam-base,die_area_um2,6.11534e+06
sanaga_oam-base,excepted_endpoints,11047
sanaga_oam-base,exceptions,16
sanaga_oam-base,hold_slack_ns,0.112544
sanaga_oam-base,max_delays_ns,9.6
sanaga_oam-base,period_ns,9.615
sanaga_oam-base,power_mw,237.788
sanaga_oam-base,setup_slack_ns,1.07632
sanaga_oam-base,synth_cells,16308
sanaga_oam-base,timed_endpoints,38566
sanaga_oam-base,wire_length_um,2.81832e+06
sanaga_oam_125,bench_ingress_beats_per_kcycle,1000
sanaga_oam_125,bench_sweep_cycles,1024
sanaga_oam_125,bench_switch_us,12471
sanaga_oam_125,cell_area_um2,364216
sanaga_oam_125,core_area_um2,5.91013e+06
sanaga_oam_125,die_area_um2,6.11534e+06
sanaga_oam_125,excepted_endpoints,12023
sanaga_oam_125,exceptions,16
sanaga_oam_125,hold_slack_ns,0.07935
sanaga_oam_125,max_delays_ns,8
sanaga_oam_125,period_ns,8
sanaga_oam_125,power_mw,290.191
sanaga_oam_125,setup_slack_ns,0.614261
sanaga_oam_125,synth_cells,18276
sanaga_oam_125,timed_endpoints,41741
sanaga_oam_125,wire_length_um,2.89998e+06
sanaga_oam_final,bench_ingress_beats_per_kcycle,1000
sanaga_oam_final,bench_sweep_cycles,1024
sanaga_oam_final,bench_switch_us,12487
sanaga_oam_final,cell_area_um2,361754
sanaga_oam_final,core_area_um2,5.91013e+06
sanaga_oam_final,die_area_um2,6.11534e+06
sanaga_oam_final,excepted_endpoints,12209
sanaga_oam_final,exceptions,16
sanaga_oam_final,hold_slack_ns,0.060116
sanaga_oam_final,max_delays_ns,9.6
sanaga_oam_final,period_ns,9.615
sanaga_oam_final,power_mw,241.578
sanaga_oam_final,setup_slack_ns,1.48986
sanaga_oam_final,synth_cells,18184
sanaga_oam_final,timed_endpoints,41726
sanaga_oam_final,wire_length_um,2.87627e+06
sanaga_oam_final_m1,bench_ingress_beats_per_kcycle,1000
sanaga_oam_final_m1,bench_sweep_cycles,1024
sanaga_oam_final_m1,bench_switch_us,12487
sanaga_oam_final_m1,cell_area_um2,361754
sanaga_oam_final_m1,core_area_um2,5.91013e+06
sanaga_oam_final_m1,die_area_um2,6.11534e+06
sanaga_oam_final_m1,excepted_endpoints,12211
sanaga_oam_final_m1,exceptions,16
sanaga_oam_final_m1,hold_slack_ns,0.060213
sanaga_oam_final_m1,max_delays_ns,9.6
sanaga_oam_final_m1,period_ns,9.615
sanaga_oam_final_m1,power_mw,241.594
sanaga_oam_final_m1,setup_slack_ns,1.19809
sanaga_oam_final_m1,synth_cells,18221
sanaga_oam_final_m1,timed_endpoints,41730
sanaga_oam_final_m1,wire_length_um,2.87845e+06
