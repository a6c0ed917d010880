name,figure,value
eq_tracker,bench_first_result_cycles,1569
eq_tracker,bench_group_symbol_cycles,91
eq_tracker,bench_pilot_cycles,67518
eq_tracker,bench_symbol_change_cycles,0
eq_tracker,cell_area_um2,10831.4
eq_tracker,core_area_um2,21637.2
eq_tracker,die_area_um2,22277.3
eq_tracker,excepted_endpoints,0
eq_tracker,exceptions,4
eq_tracker,hold_slack_ns,9e-06
eq_tracker,period_ns,1.01725
eq_tracker,power_mw,19.824
eq_tracker,setup_slack_ns,0.000154
eq_tracker,synth_cells,73864
eq_tracker,timed_endpoints,44776
eq_tracker,wire_length_um,351166
