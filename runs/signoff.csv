name,figure,value
srch,bench_step1_cycles,38400
srch,cell_area_um2,9602.46
srch,core_area_um2,28846.5
srch,die_area_um2,29746
srch,excepted_endpoints,212
srch,exceptions,12
srch,hold_slack_ns,0.011655
srch,max_delays_ns,0.93
srch,period_ns,0.93
srch,power_mw,21.1926
srch,setup_slack_ns,0.031325
srch,standard_cell_power_mw,10.2525
srch,synth_cells,49994
srch,timed_endpoints,54542
srch,wire_length_um,302966
srch_eco1,bench_step1_cycles,38400
srch_eco1,cell_area_um2,9208.09
srch_eco1,core_area_um2,28846.5
srch_eco1,die_area_um2,29746
srch_eco1,excepted_endpoints,192
srch_eco1,exceptions,12
srch_eco1,hold_slack_ns,0.013046
srch_eco1,max_delays_ns,0.93
srch_eco1,period_ns,0.93
srch_eco1,power_mw,32.0902
srch_eco1,setup_slack_ns,0.023393
srch_eco1,synth_cells,49855
srch_eco1,timed_endpoints,54080
srch_eco1,wire_length_um,309267
srch_eco2,bench_step1_cycles,38400
srch_eco2,cell_area_um2,9210.54
srch_eco2,core_area_um2,28846.5
srch_eco2,die_area_um2,29746
srch_eco2,excepted_endpoints,192
srch_eco2,exceptions,12
srch_eco2,hold_slack_ns,0.013046
srch_eco2,max_delays_ns,0.93
srch_eco2,period_ns,0.93
srch_eco2,power_mw,32.0919
srch_eco2,setup_slack_ns,0.023393
srch_eco2,synth_cells,49467
srch_eco2,timed_endpoints,54084
srch_eco2,wire_length_um,309526
srch_eco3,bench_step1_cycles,38400
srch_eco3,cell_area_um2,9661.09
srch_eco3,core_area_um2,28846.5
srch_eco3,die_area_um2,29746
srch_eco3,excepted_endpoints,204
srch_eco3,exceptions,12
srch_eco3,hold_slack_ns,0.014046
srch_eco3,max_delays_ns,0.93
srch_eco3,period_ns,0.93
srch_eco3,power_mw,21.4096
srch_eco3,setup_slack_ns,0.050371
srch_eco3,standard_cell_power_mw,10.4688
srch_eco3,synth_cells,49767
srch_eco3,timed_endpoints,54522
srch_eco3,wire_length_um,306752
srch_fast,bench_step1_cycles,38400
srch_fast,cell_area_um2,9672.14
srch_fast,core_area_um2,28846.5
srch_fast,die_area_um2,29746
srch_fast,excepted_endpoints,208
srch_fast,exceptions,12
srch_fast,hold_slack_ns,0.007617
srch_fast,max_delays_ns,1.7438
srch_fast,period_ns,0.8138
srch_fast,power_mw,24.2106
srch_fast,setup_slack_ns,0.011239
srch_fast,standard_cell_power_mw,11.8511
srch_fast,synth_cells,50686
srch_fast,timed_endpoints,54534
srch_fast,wire_length_um,315499
