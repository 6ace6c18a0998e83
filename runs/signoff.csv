name,figure,value
das_chip,bench_bin_updates_per_us,100
das_chip,cell_area_um2,994750
das_chip,core_area_um2,5.08994e+06
das_chip,die_area_um2,8.79882e+06
das_chip,excepted_endpoints,24424
das_chip,exceptions,30
das_chip,hold_slack_ns,-1.81835
das_chip,max_delays_ns,48.5106
das_chip,multicycles,3
das_chip,period_ns,8.5106
das_chip,power_mw,115.872
das_chip,setup_slack_ns,-0.793509
das_chip,synth_cells,35702
das_chip,timed_endpoints,67677
das_chip,wire_length_um,3.35385e+06
