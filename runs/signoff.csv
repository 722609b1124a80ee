name,figure,value
ec_thp,bench_cycles,3000
ec_thp,bench_rx_samples_per_cycle,2
ec_thp,bench_tx_symbols_per_cycle,2
ec_thp,cell_area_um2,7237.72
ec_thp,core_area_um2,19757.1
ec_thp,die_area_um2,20933.5
ec_thp,excepted_endpoints,412
ec_thp,exceptions,10
ec_thp,hold_slack_ns,0.009884
ec_thp,max_delays_ns,1.25
ec_thp,period_ns,1.25
ec_thp,power_mw,49.452
ec_thp,setup_slack_ns,0.029887
ec_thp,synth_cells,57148
ec_thp,timed_endpoints,19377
ec_thp,wire_length_um,273291
ec_thp_clip,bench_cycles,3000
ec_thp_clip,bench_rx_samples_per_cycle,2
ec_thp_clip,bench_tx_symbols_per_cycle,2
ec_thp_clip,cell_area_um2,7260.1
ec_thp_clip,core_area_um2,19757.1
ec_thp_clip,die_area_um2,20933.5
ec_thp_clip,excepted_endpoints,476
ec_thp_clip,exceptions,10
ec_thp_clip,hold_slack_ns,0.010004
ec_thp_clip,max_delays_ns,1.25
ec_thp_clip,period_ns,1.25
ec_thp_clip,power_mw,49.4841
ec_thp_clip,setup_slack_ns,0.026229
ec_thp_clip,synth_cells,57489
ec_thp_clip,timed_endpoints,19457
ec_thp_clip,wire_length_um,276255
