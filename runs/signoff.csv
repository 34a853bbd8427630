name,figure,value
tavira_tr,bench_resample_cycles,4096
tavira_tr,bench_symbol_cycles,2056
tavira_tr,cell_area_um2,537200
tavira_tr,core_area_um2,5.84625e+06
tavira_tr,die_area_um2,5.90076e+06
tavira_tr,excepted_endpoints,1278
tavira_tr,exceptions,22
tavira_tr,hold_slack_ns,0.095736
tavira_tr,max_delays_ns,12.5
tavira_tr,period_ns,12.5
tavira_tr,power_mw,78.2205
tavira_tr,setup_slack_ns,1.84847
tavira_tr,synth_cells,38708
tavira_tr,timed_endpoints,23720
tavira_tr,wire_length_um,2.50097e+06
tavira_tr_90,bench_resample_cycles,4096
tavira_tr_90,bench_symbol_cycles,2056
tavira_tr_90,cell_area_um2,537200
tavira_tr_90,core_area_um2,5.84625e+06
tavira_tr_90,die_area_um2,5.90076e+06
tavira_tr_90,excepted_endpoints,1278
tavira_tr_90,exceptions,22
tavira_tr_90,hold_slack_ns,0.095736
tavira_tr_90,max_delays_ns,11.111
tavira_tr_90,period_ns,11.111
tavira_tr_90,power_mw,79.3631
tavira_tr_90,setup_slack_ns,0.921341
tavira_tr_90,synth_cells,38708
tavira_tr_90,timed_endpoints,23720
tavira_tr_90,wire_length_um,2.50097e+06
tavira_tr_compact,bench_resample_cycles,4096
tavira_tr_compact,bench_symbol_cycles,2056
tavira_tr_compact,cell_area_um2,519188
tavira_tr_compact,core_area_um2,4.36354e+06
tavira_tr_compact,die_area_um2,4.40945e+06
tavira_tr_compact,excepted_endpoints,1278
tavira_tr_compact,exceptions,22
tavira_tr_compact,hold_slack_ns,0.091029
tavira_tr_compact,max_delays_ns,12.5
tavira_tr_compact,period_ns,12.5
tavira_tr_compact,power_mw,79.1138
tavira_tr_compact,setup_slack_ns,1.30821
tavira_tr_compact,synth_cells,38708
tavira_tr_compact,timed_endpoints,23720
tavira_tr_compact,wire_length_um,2.67461e+06
