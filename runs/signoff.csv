name,figure,value
tavira_tr,bench_resample_cycles,4096
tavira_tr,bench_symbol_cycles,2056
tavira_tr,cell_area_um2,511589
tavira_tr,core_area_um2,5.84625e+06
tavira_tr,die_area_um2,5.90076e+06
tavira_tr,excepted_endpoints,1278
tavira_tr,exceptions,22
tavira_tr,hold_slack_ns,0.098543
tavira_tr,max_delays_ns,12.5
tavira_tr,period_ns,12.5
tavira_tr,power_mw,77.9376
tavira_tr,setup_slack_ns,0.883471
tavira_tr,synth_cells,38708
tavira_tr,timed_endpoints,23746
tavira_tr,wire_length_um,2.43613e+06
