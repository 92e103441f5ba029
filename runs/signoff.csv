name,figure,value
sanaga_oam-base,bench_ingress_beats_per_kcycle,1000
sanaga_oam-base,bench_sweep_cycles,1024
sanaga_oam-base,bench_switch_us,12487
sanaga_oam-base,cell_area_um2,316486
sanaga_oam-base,core_area_um2,5.91013e+06
sanaga_oam-base,die_area_um2,6.11534e+06
sanaga_oam-base,excepted_endpoints,11042
sanaga_oam-base,exceptions,16
sanaga_oam-base,hold_slack_ns,0.098393
sanaga_oam-base,max_delays_ns,9.6
sanaga_oam-base,period_ns,9.615
sanaga_oam-base,power_mw,229.097
sanaga_oam-base,setup_slack_ns,0.900262
sanaga_oam-base,synth_cells,16301
sanaga_oam-base,timed_endpoints,38561
sanaga_oam-base,wire_length_um,2.42799e+06
