name,figure,value
lovat_rwl,bench_cycles_per_record,129
lovat_rwl,bench_full_end_ns,14634
lovat_rwl,bench_full_start_ns,8958
lovat_rwl,bench_idle_end_ns,2365.5
lovat_rwl,bench_idle_start_ns,365.5
lovat_rwl,bench_loaded_cycles_per_record,129
lovat_rwl,bench_loaded_read_check_cycles,6
lovat_rwl,bench_read_check_cycles,5
lovat_rwl,cell_area_um2,10538.6
lovat_rwl,core_area_um2,39086.5
lovat_rwl,die_area_um2,40848.3
lovat_rwl,excepted_endpoints,10230
lovat_rwl,exceptions,13
lovat_rwl,hold_slack_ns,0.005789
lovat_rwl,max_delays_ns,16
lovat_rwl,period_ns,1
lovat_rwl,power_mw,55.8865
lovat_rwl,setup_slack_ns,0.092738
lovat_rwl,synth_cells,41554
lovat_rwl,timed_endpoints,120580
lovat_rwl,wire_length_um,526498
lovat_rwl_1200,bench_cycles_per_record,129
lovat_rwl_1200,bench_full_end_ns,12205.9
lovat_rwl_1200,bench_full_start_ns,7477.8
lovat_rwl_1200,bench_horizon_irq_ns,19.53
lovat_rwl_1200,bench_idle_end_ns,1988.7
lovat_rwl_1200,bench_idle_start_ns,320.7
lovat_rwl_1200,bench_loaded_cycles_per_record,129
lovat_rwl_1200,bench_loaded_read_check_cycles,6
lovat_rwl_1200,bench_read_check_cycles,5
lovat_rwl_1200,cell_area_um2,10408.7
lovat_rwl_1200,core_area_um2,39086.5
lovat_rwl_1200,die_area_um2,40848.3
lovat_rwl_1200,excepted_endpoints,10238
lovat_rwl_1200,exceptions,13
lovat_rwl_1200,hold_slack_ns,0.009125
lovat_rwl_1200,max_delays_ns,15.833
lovat_rwl_1200,period_ns,0.833
lovat_rwl_1200,power_mw,66.8244
lovat_rwl_1200,setup_slack_ns,0.000715
lovat_rwl_1200,synth_cells,41509
lovat_rwl_1200,timed_endpoints,120596
lovat_rwl_1200,wire_length_um,509278
lovat_rwl_1200_1_2_3,bench_arbiter_cycles_per_record,129
lovat_rwl_1200_1_2_3,bench_arbiter_host_share,80
lovat_rwl_1200_1_2_3,bench_arbiter_moved_share,20
lovat_rwl_1200_1_2_3,bench_cycles_per_record,129
lovat_rwl_1200_1_2_3,bench_full_end_ns,12203.4
lovat_rwl_1200_1_2_3,bench_full_start_ns,7475.3
lovat_rwl_1200_1_2_3,bench_horizon_irq_ns,19.53
lovat_rwl_1200_1_2_3,bench_idle_end_ns,1988.7
lovat_rwl_1200_1_2_3,bench_idle_start_ns,320.7
lovat_rwl_1200_1_2_3,bench_loaded_cycles_per_record,129
lovat_rwl_1200_1_2_3,bench_loaded_read_check_cycles,6
lovat_rwl_1200_1_2_3,bench_moved_on_time_cycles_per_record_164,129
lovat_rwl_1200_1_2_3,bench_moved_on_time_cycles_per_record_200,129
lovat_rwl_1200_1_2_3,bench_moved_on_time_late_164,0
lovat_rwl_1200_1_2_3,bench_moved_on_time_late_200,0
lovat_rwl_1200_1_2_3,bench_moved_on_time_moved_164,51
lovat_rwl_1200_1_2_3,bench_moved_on_time_moved_200,56
lovat_rwl_1200_1_2_3,bench_read_check_cycles,5
lovat_rwl_1200_1_2_3,cell_area_um2,10494.5
lovat_rwl_1200_1_2_3,core_area_um2,39086.5
lovat_rwl_1200_1_2_3,die_area_um2,40848.3
lovat_rwl_1200_1_2_3,excepted_endpoints,10518
lovat_rwl_1200_1_2_3,exceptions,13
lovat_rwl_1200_1_2_3,hold_slack_ns,0.00057
lovat_rwl_1200_1_2_3,max_delays_ns,15.833
lovat_rwl_1200_1_2_3,period_ns,0.833
lovat_rwl_1200_1_2_3,power_mw,70.7681
lovat_rwl_1200_1_2_3,setup_slack_ns,0.014683
lovat_rwl_1200_1_2_3,synth_cells,42050
lovat_rwl_1200_1_2_3,timed_endpoints,120840
lovat_rwl_1200_1_2_3,wire_length_um,552194
lovat_rwl_1_2_1,bench_cycles_per_record,129
lovat_rwl_1_2_1,bench_full_end_ns,12205.9
lovat_rwl_1_2_1,bench_full_start_ns,7477.8
lovat_rwl_1_2_1,bench_horizon_irq_ns,19.53
lovat_rwl_1_2_1,bench_idle_end_ns,1988.7
lovat_rwl_1_2_1,bench_idle_start_ns,320.7
lovat_rwl_1_2_1,bench_loaded_cycles_per_record,129
lovat_rwl_1_2_1,bench_loaded_read_check_cycles,6
lovat_rwl_1_2_1,bench_read_check_cycles,5
lovat_rwl_1_2_1,cell_area_um2,10435.4
lovat_rwl_1_2_1,core_area_um2,39086.5
lovat_rwl_1_2_1,die_area_um2,40848.3
lovat_rwl_1_2_1,excepted_endpoints,10406
lovat_rwl_1_2_1,exceptions,13
lovat_rwl_1_2_1,hold_slack_ns,0.004728
lovat_rwl_1_2_1,max_delays_ns,15.833
lovat_rwl_1_2_1,period_ns,0.833
lovat_rwl_1_2_1,power_mw,67.8548
lovat_rwl_1_2_1,setup_slack_ns,0.008524
lovat_rwl_1_2_1,synth_cells,41640
lovat_rwl_1_2_1,timed_endpoints,120624
lovat_rwl_1_2_1,wire_length_um,518951
lovat_rwl_1_2_2,bench_cycles_per_record,129
lovat_rwl_1_2_2,bench_full_end_ns,12205.9
lovat_rwl_1_2_2,bench_full_start_ns,7477.8
lovat_rwl_1_2_2,bench_horizon_irq_ns,19.53
lovat_rwl_1_2_2,bench_idle_end_ns,1988.7
lovat_rwl_1_2_2,bench_idle_start_ns,320.7
lovat_rwl_1_2_2,bench_loaded_cycles_per_record,129
lovat_rwl_1_2_2,bench_loaded_read_check_cycles,6
lovat_rwl_1_2_2,bench_read_check_cycles,5
lovat_rwl_1_2_2,cell_area_um2,10435.4
lovat_rwl_1_2_2,core_area_um2,39086.5
lovat_rwl_1_2_2,die_area_um2,40848.3
lovat_rwl_1_2_2,excepted_endpoints,10406
lovat_rwl_1_2_2,exceptions,13
lovat_rwl_1_2_2,hold_slack_ns,0.004728
lovat_rwl_1_2_2,max_delays_ns,15.833
lovat_rwl_1_2_2,period_ns,0.833
lovat_rwl_1_2_2,power_mw,67.8548
lovat_rwl_1_2_2,setup_slack_ns,0.008524
lovat_rwl_1_2_2,synth_cells,41640
lovat_rwl_1_2_2,timed_endpoints,120624
lovat_rwl_1_2_2,wire_length_um,518951
lovat_rwl_1_2_3,bench_arbiter_cycles_per_record,129
lovat_rwl_1_2_3,bench_arbiter_host_share,80
lovat_rwl_1_2_3,bench_arbiter_moved_share,20
lovat_rwl_1_2_3,bench_cycles_per_record,129
lovat_rwl_1_2_3,bench_full_end_ns,14631
lovat_rwl_1_2_3,bench_full_start_ns,8955
lovat_rwl_1_2_3,bench_horizon_irq_ns,19.87
lovat_rwl_1_2_3,bench_idle_end_ns,2365.5
lovat_rwl_1_2_3,bench_idle_start_ns,365.5
lovat_rwl_1_2_3,bench_loaded_cycles_per_record,129
lovat_rwl_1_2_3,bench_loaded_read_check_cycles,6
lovat_rwl_1_2_3,bench_moved_on_time_cycles_per_record_164,129
lovat_rwl_1_2_3,bench_moved_on_time_cycles_per_record_200,129
lovat_rwl_1_2_3,bench_moved_on_time_late_164,0
lovat_rwl_1_2_3,bench_moved_on_time_late_200,0
lovat_rwl_1_2_3,bench_moved_on_time_moved_164,51
lovat_rwl_1_2_3,bench_moved_on_time_moved_200,56
lovat_rwl_1_2_3,bench_read_check_cycles,5
lovat_rwl_1_2_3,cell_area_um2,10555.9
lovat_rwl_1_2_3,core_area_um2,39086.5
lovat_rwl_1_2_3,die_area_um2,40848.3
lovat_rwl_1_2_3,excepted_endpoints,10518
lovat_rwl_1_2_3,exceptions,13
lovat_rwl_1_2_3,hold_slack_ns,0.005941
lovat_rwl_1_2_3,max_delays_ns,16
lovat_rwl_1_2_3,period_ns,1
lovat_rwl_1_2_3,power_mw,58.132
lovat_rwl_1_2_3,setup_slack_ns,0.036661
lovat_rwl_1_2_3,synth_cells,41964
lovat_rwl_1_2_3,timed_endpoints,120840
lovat_rwl_1_2_3,wire_length_um,550683
lovat_rwl_eco,bench_cycles_per_record,129
lovat_rwl_eco,bench_full_end_ns,14634
lovat_rwl_eco,bench_full_start_ns,8958
lovat_rwl_eco,bench_horizon_irq_ns,19.87
lovat_rwl_eco,bench_idle_end_ns,2365.5
lovat_rwl_eco,bench_idle_start_ns,365.5
lovat_rwl_eco,bench_loaded_cycles_per_record,129
lovat_rwl_eco,bench_loaded_read_check_cycles,6
lovat_rwl_eco,bench_read_check_cycles,5
lovat_rwl_eco,cell_area_um2,10542
lovat_rwl_eco,core_area_um2,39086.5
lovat_rwl_eco,die_area_um2,40848.3
lovat_rwl_eco,excepted_endpoints,10238
lovat_rwl_eco,exceptions,13
lovat_rwl_eco,hold_slack_ns,0.005797
lovat_rwl_eco,max_delays_ns,16
lovat_rwl_eco,period_ns,1
lovat_rwl_eco,power_mw,55.8873
lovat_rwl_eco,setup_slack_ns,0.092738
lovat_rwl_eco,synth_cells,41577
lovat_rwl_eco,timed_endpoints,120596
lovat_rwl_eco,wire_length_um,527228
