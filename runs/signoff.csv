name,figure,value
jdir_bank,bench_lookups_per_kcycle,8000
jdir_bank,bench_rows_per_lookup,1.177
jdir_bank,bench_rows_written_per_kcycle,2088
jdir_bank,bench_subbanks,8
jdir_bank,cell_area_um2,9381.27
jdir_bank,core_area_um2,28791.9
jdir_bank,die_area_um2,29172.1
jdir_bank,excepted_endpoints,0
jdir_bank,exceptions,6
jdir_bank,hold_slack_ns,0.006564
jdir_bank,period_ns,0.909
jdir_bank,power_mw,88.2647
jdir_bank,setup_slack_ns,0.045784
jdir_bank,synth_cells,63828
jdir_bank,timed_endpoints,68499
jdir_bank,wire_length_um,614629
jdir_top,bench_lookups_per_kcycle,8000
jdir_top,bench_rows_per_lookup,1.177
jdir_top,bench_rows_written_per_kcycle,2088
jdir_top,bench_subbanks,8
jdir_top,cell_area_um2,12711.2
jdir_top,core_area_um2,58531.8
jdir_top,die_area_um2,181085
jdir_top,excepted_endpoints,7396
jdir_top,exceptions,7
jdir_top,hold_slack_ns,0.007587
jdir_top,lookups_per_kcycle_per_subbank,1000
jdir_top,max_delays_ns,0.909
jdir_top,period_ns,0.909
jdir_top,power_mw,433.2
jdir_top,setup_slack_ns,0
jdir_top,synth_cells,69101
jdir_top,timed_endpoints,104857
jdir_top,wire_length_um,1.73974e+06
