name,figure,value
birjand_eq,bench_first_result_cycles,1569
birjand_eq,bench_group_symbol_cycles,91
birjand_eq,bench_pilot_cycles,67518
birjand_eq,bench_symbol_change_cycles,0
birjand_eq,cell_area_um2,3448.39
birjand_eq,core_area_um2,215266
birjand_eq,die_area_um2,217275
birjand_eq,excepted_endpoints,292
birjand_eq,exceptions,16
birjand_eq,hold_slack_ns,-0.00775
birjand_eq,max_delays_ns,6.01725
birjand_eq,period_ns,1.01725
birjand_eq,power_mw,222.904
birjand_eq,setup_slack_ns,-0.087401
birjand_eq,slot_cycles,211688
birjand_eq,synth_cells,12238
birjand_eq,timed_endpoints,22956
birjand_eq,wire_length_um,777266
eq_lane,bench_group_symbol_cycles,91
eq_lane,bench_symbol_change_cycles,0
eq_lane,cell_area_um2,8252.99
eq_lane,core_area_um2,28926.7
eq_lane,die_area_um2,29685.8
eq_lane,excepted_endpoints,0
eq_lane,exceptions,3
eq_lane,hold_slack_ns,0.003293
eq_lane,period_ns,1.01725
eq_lane,power_mw,52.8337
eq_lane,setup_slack_ns,0.019149
eq_lane,synth_cells,54456
eq_lane,timed_endpoints,42435
eq_lane,wire_length_um,412295
eq_tracker,bench_first_result_cycles,25491
eq_tracker,bench_group_symbol_cycles,91
eq_tracker,bench_pilot_cycles,27164
eq_tracker,bench_symbol_change_cycles,0
eq_tracker,cell_area_um2,13753.3
eq_tracker,core_area_um2,24746.3
eq_tracker,die_area_um2,25469.5
eq_tracker,excepted_endpoints,0
eq_tracker,exceptions,3
eq_tracker,hold_slack_ns,2.8e-05
eq_tracker,period_ns,1.01725
eq_tracker,power_mw,24.5872
eq_tracker,setup_slack_ns,0.007199
eq_tracker,synth_cells,87630
eq_tracker,timed_endpoints,57597
eq_tracker,wire_length_um,497950
