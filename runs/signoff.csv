name,figure,value
oqpsk_analyzer,bench_cycles_per_sample,2
oqpsk_analyzer,cell_area_um2,623493
oqpsk_analyzer,core_area_um2,5.46116e+06
oqpsk_analyzer,die_area_um2,5.59767e+06
oqpsk_analyzer,excepted_endpoints,468
oqpsk_analyzer,exceptions,23
oqpsk_analyzer,hold_slack_ns,0.155089
oqpsk_analyzer,max_delays_ns,8
oqpsk_analyzer,period_ns,12.5
oqpsk_analyzer,power_mw,103.757
oqpsk_analyzer,setup_slack_ns,0.74005
oqpsk_analyzer,synth_cells,46312
oqpsk_analyzer,timed_endpoints,49560
oqpsk_analyzer,wire_length_um,4.24322e+06
oqpsk_analyzer_eco,bench_cycles_per_sample,2
oqpsk_analyzer_eco,cell_area_um2,620959
oqpsk_analyzer_eco,core_area_um2,5.46116e+06
oqpsk_analyzer_eco,die_area_um2,5.59767e+06
oqpsk_analyzer_eco,excepted_endpoints,468
oqpsk_analyzer_eco,exceptions,23
oqpsk_analyzer_eco,hold_slack_ns,0.142388
oqpsk_analyzer_eco,max_delays_ns,8
oqpsk_analyzer_eco,period_ns,12.5
oqpsk_analyzer_eco,power_mw,104.037
oqpsk_analyzer_eco,setup_slack_ns,0.718476
oqpsk_analyzer_eco,synth_cells,46443
oqpsk_analyzer_eco,timed_endpoints,49568
oqpsk_analyzer_eco,wire_length_um,4.20187e+06
