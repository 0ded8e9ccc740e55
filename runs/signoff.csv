name,figure,value
dlc_bank,bench_cycles,7568
dlc_bank,bench_records_per_kcycle,4000
dlc_bank,bench_window_end_ns,5713
dlc_bank,bench_window_start_ns,833
dlc_bank,cell_area_um2,4163.42
dlc_bank,core_area_um2,9919.01
dlc_bank,die_area_um2,10354.2
dlc_bank,excepted_endpoints,0
dlc_bank,exceptions,4
dlc_bank,hold_slack_ns,0.015594
dlc_bank,period_ns,1.25
dlc_bank,power_mw,37.0695
dlc_bank,setup_slack_ns,0.183119
dlc_bank,synth_cells,24384
dlc_bank,timed_endpoints,17828
dlc_bank,wire_length_um,238232
dlc_bank_900,bench_cycles,7661
dlc_bank_900,bench_records_per_kcycle,4000
dlc_bank_900,bench_window_end_ns,4996
dlc_bank_900,bench_window_start_ns,765
dlc_bank_900,cell_area_um2,4099.31
dlc_bank_900,core_area_um2,9919.01
dlc_bank_900,die_area_um2,10354.2
dlc_bank_900,excepted_endpoints,0
dlc_bank_900,exceptions,4
dlc_bank_900,hold_slack_ns,0.017379
dlc_bank_900,period_ns,1.111
dlc_bank_900,power_mw,41.5906
dlc_bank_900,setup_slack_ns,0.013134
dlc_bank_900,synth_cells,23233
dlc_bank_900,timed_endpoints,17904
dlc_bank_900,wire_length_um,227922
dlc_bank_eco,bench_cycles,7344
dlc_bank_eco,bench_records_per_kcycle,4000
dlc_bank_eco,bench_window_end_ns,5489
dlc_bank_eco,bench_window_start_ns,833
dlc_bank_eco,cell_area_um2,4112.77
dlc_bank_eco,core_area_um2,9919.01
dlc_bank_eco,die_area_um2,10354.2
dlc_bank_eco,excepted_endpoints,0
dlc_bank_eco,exceptions,4
dlc_bank_eco,hold_slack_ns,0.014142
dlc_bank_eco,period_ns,1.25
dlc_bank_eco,power_mw,37.0582
dlc_bank_eco,setup_slack_ns,0.158929
dlc_bank_eco,synth_cells,23925
dlc_bank_eco,timed_endpoints,17828
dlc_bank_eco,wire_length_um,242262
dlc_top,bench_cycles,7568
dlc_top,bench_records_per_kcycle,4000
dlc_top,bench_window_end_ns,5713
dlc_top,bench_window_start_ns,833
dlc_top,cell_area_um2,7015.79
dlc_top,core_area_um2,65327.6
dlc_top,die_area_um2,66450.9
dlc_top,excepted_endpoints,252
dlc_top,exceptions,12
dlc_top,hold_slack_ns,0.015011
dlc_top,max_delays_ns,1.25
dlc_top,period_ns,1.25
dlc_top,power_mw,191.865
dlc_top,setup_slack_ns,0.051097
dlc_top,synth_cells,35601
dlc_top,timed_endpoints,31784
dlc_top,wire_length_um,368148
dlc_top_900,bench_cycles,7661
dlc_top_900,bench_records_per_kcycle,4000
dlc_top_900,bench_window_end_ns,4996
dlc_top_900,bench_window_start_ns,765
dlc_top_900,cell_area_um2,7153.56
dlc_top_900,core_area_um2,65327.6
dlc_top_900,die_area_um2,66450.9
dlc_top_900,excepted_endpoints,252
dlc_top_900,exceptions,12
dlc_top_900,hold_slack_ns,0.011332
dlc_top_900,max_delays_ns,1.111
dlc_top_900,period_ns,1.111
dlc_top_900,power_mw,215.515
dlc_top_900,setup_slack_ns,0.040759
dlc_top_900,synth_cells,35872
dlc_top_900,timed_endpoints,31916
dlc_top_900,wire_length_um,351455
dlc_top_900_metal,bench_cycles,7661
dlc_top_900_metal,bench_records_per_kcycle,4000
dlc_top_900_metal,bench_window_end_ns,4996
dlc_top_900_metal,bench_window_start_ns,765
dlc_top_900_metal,cell_area_um2,7153.56
dlc_top_900_metal,core_area_um2,65327.6
dlc_top_900_metal,die_area_um2,66450.9
dlc_top_900_metal,excepted_endpoints,252
dlc_top_900_metal,exceptions,12
dlc_top_900_metal,hold_slack_ns,0.011333
dlc_top_900_metal,max_delays_ns,1.111
dlc_top_900_metal,period_ns,1.111
dlc_top_900_metal,power_mw,215.516
dlc_top_900_metal,setup_slack_ns,0.039241
dlc_top_900_metal,synth_cells,35429
dlc_top_900_metal,timed_endpoints,31920
dlc_top_900_metal,wire_length_um,359943
dlc_top_eco,bench_cycles,7344
dlc_top_eco,bench_records_per_kcycle,4000
dlc_top_eco,bench_window_end_ns,5489
dlc_top_eco,bench_window_start_ns,833
dlc_top_eco,cell_area_um2,7015.79
dlc_top_eco,core_area_um2,65327.6
dlc_top_eco,die_area_um2,66450.9
dlc_top_eco,excepted_endpoints,252
dlc_top_eco,exceptions,12
dlc_top_eco,hold_slack_ns,0.015011
dlc_top_eco,max_delays_ns,1.25
dlc_top_eco,period_ns,1.25
dlc_top_eco,power_mw,191.817
dlc_top_eco,setup_slack_ns,0.051097
dlc_top_eco,synth_cells,35935
dlc_top_eco,timed_endpoints,31784
dlc_top_eco,wire_length_um,368148
