name,figure,value
tavira_tr,bench_resample_cycles,4096
tavira_tr,bench_symbol_cycles,2056
tavira_tr,cell_area_um2,537848
tavira_tr,core_area_um2,5.84625e+06
tavira_tr,die_area_um2,5.90076e+06
tavira_tr,excepted_endpoints,1278
tavira_tr,exceptions,22
tavira_tr,hold_slack_ns,0.093503
tavira_tr,max_delays_ns,12.5
tavira_tr,period_ns,12.5
tavira_tr,power_mw,78.1815
tavira_tr,setup_slack_ns,1.91267
tavira_tr,synth_cells,38708
tavira_tr,timed_endpoints,23720
tavira_tr,wire_length_um,2.51879e+06
tavira_tr_90,bench_resample_cycles,4096
tavira_tr_90,bench_symbol_cycles,2056
tavira_tr_90,cell_area_um2,537848
tavira_tr_90,core_area_um2,5.84625e+06
tavira_tr_90,die_area_um2,5.90076e+06
tavira_tr_90,excepted_endpoints,1278
tavira_tr_90,exceptions,22
tavira_tr_90,hold_slack_ns,0.093503
tavira_tr_90,max_delays_ns,11.111
tavira_tr_90,period_ns,11.111
tavira_tr_90,power_mw,79.3241
tavira_tr_90,setup_slack_ns,0.947578
tavira_tr_90,synth_cells,38708
tavira_tr_90,timed_endpoints,23720
tavira_tr_90,wire_length_um,2.51879e+06
tavira_tr_compact,bench_resample_cycles,4096
tavira_tr_compact,bench_symbol_cycles,2056
tavira_tr_compact,cell_area_um2,520184
tavira_tr_compact,core_area_um2,4.36354e+06
tavira_tr_compact,die_area_um2,4.40945e+06
tavira_tr_compact,excepted_endpoints,1278
tavira_tr_compact,exceptions,22
tavira_tr_compact,hold_slack_ns,0.095684
tavira_tr_compact,max_delays_ns,12.5
tavira_tr_compact,period_ns,12.5
tavira_tr_compact,power_mw,79.1422
tavira_tr_compact,setup_slack_ns,1.38402
tavira_tr_compact,synth_cells,38708
tavira_tr_compact,timed_endpoints,23720
tavira_tr_compact,wire_length_um,2.67584e+06
