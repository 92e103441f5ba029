name,figure,value
sanaga_oam-base,bench_ingress_beats_per_kcycle,1000
sanaga_oam-base,bench_sweep_cycles,1024
sanaga_oam-base,bench_switch_us,12487
sanaga_oam-base,cell_area_um2,333969
sanaga_oam-base,core_area_um2,5.91013e+06
sanaga_oam-base,die_area_um2,6.11534e+06
sanaga_oam-base,excepted_endpoints,11046
sanaga_oam-base,exceptions,16
sanaga_oam-base,hold_slack_ns,0.096997
sanaga_oam-base,max_delays_ns,9.6
sanaga_oam-base,period_ns,9.615
sanaga_oam-base,power_mw,237.121
sanaga_oam-base,setup_slack_ns,1.78789
sanaga_oam-base,synth_cells,16301
sanaga_oam-base,timed_endpoints,38565
sanaga_oam-base,wire_length_um,2.78363e+06
sanaga_oam_125,bench_ingress_beats_per_kcycle,1000
sanaga_oam_125,bench_sweep_cycles,1024
sanaga_oam_125,bench_switch_us,12471
sanaga_oam_125,cell_area_um2,356838
sanaga_oam_125,core_area_um2,5.91013e+06
sanaga_oam_125,die_area_um2,6.11534e+06
sanaga_oam_125,excepted_endpoints,12018
sanaga_oam_125,exceptions,16
sanaga_oam_125,hold_slack_ns,0.065251
sanaga_oam_125,max_delays_ns,8
sanaga_oam_125,period_ns,8
sanaga_oam_125,power_mw,289.43
sanaga_oam_125,setup_slack_ns,0.599253
sanaga_oam_125,synth_cells,18224
sanaga_oam_125,timed_endpoints,41736
sanaga_oam_125,wire_length_um,2.813e+06
sanaga_oam_final,bench_ingress_beats_per_kcycle,1000
sanaga_oam_final,bench_sweep_cycles,1024
sanaga_oam_final,bench_switch_us,12487
sanaga_oam_final,cell_area_um2,356252
sanaga_oam_final,core_area_um2,5.91013e+06
sanaga_oam_final,die_area_um2,6.11534e+06
sanaga_oam_final,excepted_endpoints,12209
sanaga_oam_final,exceptions,16
sanaga_oam_final,hold_slack_ns,0.088657
sanaga_oam_final,max_delays_ns,9.6
sanaga_oam_final,period_ns,9.615
sanaga_oam_final,power_mw,241.048
sanaga_oam_final,setup_slack_ns,1.53486
sanaga_oam_final,synth_cells,18165
sanaga_oam_final,timed_endpoints,41726
sanaga_oam_final,wire_length_um,2.81652e+06
