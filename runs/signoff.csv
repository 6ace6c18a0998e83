name,figure,value
das_chip,bench_bin_updates_per_us,100
das_chip,cell_area_um2,1.06855e+06
das_chip,core_area_um2,5.33679e+06
das_chip,core_power_mw,67.1281
das_chip,die_area_um2,9.12717e+06
das_chip,excepted_endpoints,23354
das_chip,exceptions,31
das_chip,hold_slack_ns,0.111106
das_chip,max_delays_ns,75.0212
das_chip,multicycles,3
das_chip,period_ns,8.5106
das_chip,power_mw,104.449
das_chip,setup_slack_ns,0
das_chip,synth_cells,39880
das_chip,timed_endpoints,68376
das_chip,wire_length_um,4.02712e+06
das_chip_revision_b,bench_bin_updates_per_us,100
das_chip_revision_b,cell_area_um2,1.07091e+06
das_chip_revision_b,core_area_um2,5.33679e+06
das_chip_revision_b,die_area_um2,9.12717e+06
das_chip_revision_b,excepted_endpoints,24400
das_chip_revision_b,exceptions,30
das_chip_revision_b,hold_slack_ns,0.086139
das_chip_revision_b,max_delays_ns,48.5106
das_chip_revision_b,multicycles,3
das_chip_revision_b,period_ns,8.5106
das_chip_revision_b,power_mw,118.885
das_chip_revision_b,setup_slack_ns,0
das_chip_revision_b,synth_cells,38928
das_chip_revision_b,timed_endpoints,67839
das_chip_revision_b,wire_length_um,3.66521e+06
