name,figure,value
ec_thp,bench_cycles,3000
ec_thp,bench_rx_samples_per_cycle,2
ec_thp,bench_tx_symbols_per_cycle,2
ec_thp,cell_area_um2,7638.75
ec_thp,core_area_um2,19722.4
ec_thp,die_area_um2,20934.1
ec_thp,excepted_endpoints,414
ec_thp,exceptions,10
ec_thp,hold_slack_ns,0.01797
ec_thp,max_delays_ns,1.25
ec_thp,period_ns,1.25
ec_thp,power_mw,67.582
ec_thp,setup_slack_ns,0.118949
ec_thp,synth_cells,57684
ec_thp,timed_endpoints,19343
ec_thp,wire_length_um,284371
