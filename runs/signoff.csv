name,figure,value
sanaga_oam-base,bench_ingress_beats_per_kcycle,1000
sanaga_oam-base,bench_sweep_cycles,1024
sanaga_oam-base,bench_switch_us,12487
sanaga_oam-base,cell_area_um2,322723
sanaga_oam-base,core_area_um2,5.91013e+06
sanaga_oam-base,die_area_um2,6.11534e+06
sanaga_oam-base,excepted_endpoints,11048
sanaga_oam-base,exceptions,16
sanaga_oam-base,hold_slack_ns,0.091764
sanaga_oam-base,max_delays_ns,9.6
sanaga_oam-base,period_ns,9.615
sanaga_oam-base,power_mw,231.349
sanaga_oam-base,setup_slack_ns,0.892027
sanaga_oam-base,synth_cells,16301
sanaga_oam-base,timed_endpoints,38567
sanaga_oam-base,wire_length_um,2.78704e+06
sanaga_oam_final,bench_ingress_beats_per_kcycle,1000
sanaga_oam_final,bench_sweep_cycles,1024
sanaga_oam_final,bench_switch_us,12487
sanaga_oam_final,cell_area_um2,341593
sanaga_oam_final,core_area_um2,5.91013e+06
sanaga_oam_final,die_area_um2,6.11534e+06
sanaga_oam_final,excepted_endpoints,12213
sanaga_oam_final,exceptions,16
sanaga_oam_final,hold_slack_ns,0.061228
sanaga_oam_final,max_delays_ns,9.6
sanaga_oam_final,period_ns,9.615
sanaga_oam_final,power_mw,231.833
sanaga_oam_final,setup_slack_ns,1.11119
sanaga_oam_final,synth_cells,18165
sanaga_oam_final,timed_endpoints,41730
sanaga_oam_final,wire_length_um,2.80852e+06
