name,figure,value
oqpsk_analyzer,bench_cycles_per_sample,2
oqpsk_analyzer,cell_area_um2,610995
oqpsk_analyzer,core_area_um2,5.46116e+06
oqpsk_analyzer,die_area_um2,5.59767e+06
oqpsk_analyzer,excepted_endpoints,466
oqpsk_analyzer,exceptions,23
oqpsk_analyzer,hold_slack_ns,0.137968
oqpsk_analyzer,max_delays_ns,8
oqpsk_analyzer,period_ns,12.5
oqpsk_analyzer,power_mw,104.56
oqpsk_analyzer,setup_slack_ns,0.512533
oqpsk_analyzer,synth_cells,46195
oqpsk_analyzer,timed_endpoints,49545
oqpsk_analyzer,wire_length_um,4.33653e+06
