name,figure,value
tavira_tr,bench_resample_cycles,4096
tavira_tr,bench_symbol_cycles,2056
tavira_tr,cell_area_um2,525782
tavira_tr,core_area_um2,5.84625e+06
tavira_tr,die_area_um2,5.90076e+06
tavira_tr,excepted_endpoints,1264
tavira_tr,exceptions,22
tavira_tr,hold_slack_ns,0.094171
tavira_tr,max_delays_ns,12.5
tavira_tr,period_ns,12.5
tavira_tr,power_mw,109.15
tavira_tr,setup_slack_ns,0.331323
tavira_tr,synth_cells,42914
tavira_tr,timed_endpoints,25126
tavira_tr,wire_length_um,2.56699e+06
