name,figure,value
srch,bench_step1_cycles,38400
srch,cell_area_um2,9195.27
srch,core_area_um2,28846.5
srch,die_area_um2,29746
srch,excepted_endpoints,192
srch,exceptions,12
srch,hold_slack_ns,0.011831
srch,max_delays_ns,0.93
srch,period_ns,0.93
srch,power_mw,32.0611
srch,setup_slack_ns,0.015564
srch,synth_cells,49774
srch,timed_endpoints,53988
srch,wire_length_um,306176
