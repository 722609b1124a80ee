name,figure,value
ec_thp,bench_cycles,3000
ec_thp,bench_rx_samples_per_cycle,2
ec_thp,bench_tx_symbols_per_cycle,2
ec_thp,cell_area_um2,7379.42
ec_thp,core_area_um2,19757.1
ec_thp,die_area_um2,20933.5
ec_thp,excepted_endpoints,476
ec_thp,exceptions,10
ec_thp,hold_slack_ns,0.010001
ec_thp,max_delays_ns,1.25
ec_thp,period_ns,1.25
ec_thp,power_mw,49.7406
ec_thp,setup_slack_ns,0.063669
ec_thp,synth_cells,57754
ec_thp,timed_endpoints,19457
ec_thp,wire_length_um,283871
ec_thp_clip_lost,bench_cycles,3000
ec_thp_clip_lost,bench_rx_samples_per_cycle,2
ec_thp_clip_lost,bench_tx_symbols_per_cycle,2
ec_thp_clip_lost,cell_area_um2,7379.42
ec_thp_clip_lost,core_area_um2,19757.1
ec_thp_clip_lost,die_area_um2,20933.5
ec_thp_clip_lost,excepted_endpoints,480
ec_thp_clip_lost,exceptions,10
ec_thp_clip_lost,hold_slack_ns,0.010001
ec_thp_clip_lost,max_delays_ns,1.25
ec_thp_clip_lost,period_ns,1.25
ec_thp_clip_lost,power_mw,49.7408
ec_thp_clip_lost,setup_slack_ns,0.063524
ec_thp_clip_lost,synth_cells,57497
ec_thp_clip_lost,timed_endpoints,19461
ec_thp_clip_lost,wire_length_um,283971
