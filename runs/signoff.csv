name,figure,value
sanaga_oam-base,bench_ingress_beats_per_kcycle,1000
sanaga_oam-base,bench_sweep_cycles,1024
sanaga_oam-base,bench_switch_us,12487
sanaga_oam-base,cell_area_um2,344274
sanaga_oam-base,core_area_um2,5.91013e+06
sanaga_oam-base,die_area_um2,6.11534e+06
sanaga_oam-base,excepted_endpoints,11049
sanaga_oam-base,exceptions,16
sanaga_oam-base,hold_slack_ns,0.110209
sanaga_oam-base,max_delays_ns,9.6
sanaga_oam-base,period_ns,9.615
sanaga_oam-base,power_mw,236.834
sanaga_oam-base,setup_slack_ns,1.1776
sanaga_oam-base,synth_cells,16308
sanaga_oam-base,timed_endpoints,38568
sanaga_oam-base,wire_length_um,3.17306e+06
sanaga_oam_125,bench_ingress_beats_per_kcycle,1000
sanaga_oam_125,bench_sweep_cycles,1024
sanaga_oam_125,bench_switch_us,12471
sanaga_oam_125,cell_area_um2,374377
sanaga_oam_125,core_area_um2,5.91013e+06
sanaga_oam_125,die_area_um2,6.11534e+06
sanaga_oam_125,excepted_endpoints,12042
sanaga_oam_125,exceptions,16
sanaga_oam_125,hold_slack_ns,0.08561
sanaga_oam_125,max_delays_ns,8
sanaga_oam_125,period_ns,8
sanaga_oam_125,power_mw,288.27
sanaga_oam_125,setup_slack_ns,0.152603
sanaga_oam_125,synth_cells,18276
sanaga_oam_125,timed_endpoints,41760
sanaga_oam_125,wire_length_um,3.54908e+06
sanaga_oam_final,bench_ingress_beats_per_kcycle,1000
sanaga_oam_final,bench_sweep_cycles,1024
sanaga_oam_final,bench_switch_us,12487
sanaga_oam_final,cell_area_um2,383652
sanaga_oam_final,core_area_um2,5.91013e+06
sanaga_oam_final,die_area_um2,6.11534e+06
sanaga_oam_final,excepted_endpoints,12218
sanaga_oam_final,exceptions,16
sanaga_oam_final,hold_slack_ns,0.101614
sanaga_oam_final,max_delays_ns,9.6
sanaga_oam_final,period_ns,9.615
sanaga_oam_final,power_mw,241.17
sanaga_oam_final,setup_slack_ns,0.62868
sanaga_oam_final,synth_cells,18184
sanaga_oam_final,timed_endpoints,41735
sanaga_oam_final,wire_length_um,3.46118e+06
sanaga_oam_final_m1,bench_ingress_beats_per_kcycle,1000
sanaga_oam_final_m1,bench_sweep_cycles,1024
sanaga_oam_final_m1,bench_switch_us,12487
sanaga_oam_final_m1,cell_area_um2,383652
sanaga_oam_final_m1,core_area_um2,5.91013e+06
sanaga_oam_final_m1,die_area_um2,6.11534e+06
sanaga_oam_final_m1,excepted_endpoints,12220
sanaga_oam_final_m1,exceptions,16
sanaga_oam_final_m1,hold_slack_ns,0.101616
sanaga_oam_final_m1,max_delays_ns,9.6
sanaga_oam_final_m1,period_ns,9.615
sanaga_oam_final_m1,power_mw,241.186
sanaga_oam_final_m1,setup_slack_ns,0.629512
sanaga_oam_final_m1,synth_cells,18221
sanaga_oam_final_m1,timed_endpoints,41739
sanaga_oam_final_m1,wire_length_um,3.46291e+06
