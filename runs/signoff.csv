name,figure,value
cpcal,bench_solve_cycles,1508
cpcal,cell_area_um2,1.24494e+06
cpcal,core_area_um2,2.77799e+06
cpcal,die_area_um2,2.81896e+06
cpcal,excepted_endpoints,10148
cpcal,exceptions,16
cpcal,hold_slack_ns,0.081298
cpcal,max_delays_ns,32
cpcal,period_ns,7.2727
cpcal,power_mw,29.627
cpcal,setup_slack_ns,0.90877
cpcal,synth_cells,63527
cpcal,timed_endpoints,50321
cpcal,wire_length_um,4.0787e+06
cpcal_drop,bench_solve_cycles,1512
cpcal_drop,cell_area_um2,1.33157e+06
cpcal_drop,core_area_um2,2.77799e+06
cpcal_drop,die_area_um2,2.81896e+06
cpcal_drop,excepted_endpoints,13068
cpcal_drop,exceptions,16
cpcal_drop,hold_slack_ns,0.069681
cpcal_drop,max_delays_ns,32
cpcal_drop,period_ns,7.2727
cpcal_drop,power_mw,35.1589
cpcal_drop,setup_slack_ns,0.691722
cpcal_drop,synth_cells,67269
cpcal_drop,timed_endpoints,54939
cpcal_drop,wire_length_um,4.30857e+06
cpcal_drop_eco,bench_solve_cycles,1512
cpcal_drop_eco,cell_area_um2,1.33043e+06
cpcal_drop_eco,core_area_um2,2.77799e+06
cpcal_drop_eco,die_area_um2,2.81896e+06
cpcal_drop_eco,excepted_endpoints,13068
cpcal_drop_eco,exceptions,16
cpcal_drop_eco,hold_slack_ns,0.094305
cpcal_drop_eco,max_delays_ns,32
cpcal_drop_eco,period_ns,7.2727
cpcal_drop_eco,power_mw,35.2638
cpcal_drop_eco,setup_slack_ns,0.692883
cpcal_drop_eco,synth_cells,67560
cpcal_drop_eco,timed_endpoints,54939
cpcal_drop_eco,wire_length_um,4.3255e+06
cpcal_fast,bench_solve_cycles,1512
cpcal_fast,cell_area_um2,1.34913e+06
cpcal_fast,core_area_um2,2.77799e+06
cpcal_fast,die_area_um2,2.81896e+06
cpcal_fast,excepted_endpoints,13068
cpcal_fast,exceptions,16
cpcal_fast,hold_slack_ns,0.095826
cpcal_fast,max_delays_ns,31.25
cpcal_fast,period_ns,6.25
cpcal_fast,power_mw,40.537
cpcal_fast,setup_slack_ns,0.540138
cpcal_fast,synth_cells,68748
cpcal_fast,timed_endpoints,54939
cpcal_fast,wire_length_um,4.36981e+06
