name,figure,value
ddrc,bench_cycles,6033
ddrc,bench_read_latency_max,53
ddrc,bench_round_cycles,20
ddrc,cell_area_um2,757614
ddrc,core_area_um2,5.64152e+06
ddrc,die_area_um2,5.76431e+06
ddrc,excepted_endpoints,6834
ddrc,exceptions,20
ddrc,hold_slack_ns,0.034915
ddrc,max_delays_ns,12.5
ddrc,period_ns,12.5
ddrc,power_mw,148.789
ddrc,setup_slack_ns,0.494611
ddrc,synth_cells,51145
ddrc,timed_endpoints,70918
ddrc,wire_length_um,3.80817e+06
