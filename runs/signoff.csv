name,figure,value
cpcal,bench_solve_cycles,1508
cpcal,cell_area_um2,1.25064e+06
cpcal,core_area_um2,2.77799e+06
cpcal,die_area_um2,2.81896e+06
cpcal,excepted_endpoints,9636
cpcal,exceptions,16
cpcal,hold_slack_ns,0.089517
cpcal,max_delays_ns,32
cpcal,period_ns,7.2727
cpcal,power_mw,29.4992
cpcal,setup_slack_ns,0.769949
cpcal,synth_cells,63360
cpcal,timed_endpoints,49798
cpcal,wire_length_um,4.10455e+06
cpcal_drop,bench_solve_cycles,1512
cpcal_drop,cell_area_um2,1.33818e+06
cpcal_drop,core_area_um2,2.77799e+06
cpcal_drop,die_area_um2,2.81896e+06
cpcal_drop,excepted_endpoints,12556
cpcal_drop,exceptions,16
cpcal_drop,hold_slack_ns,0.089611
cpcal_drop,max_delays_ns,32
cpcal_drop,period_ns,7.2727
cpcal_drop,power_mw,35.0387
cpcal_drop,setup_slack_ns,0.732593
cpcal_drop,synth_cells,67405
cpcal_drop,timed_endpoints,54416
cpcal_drop,wire_length_um,4.36711e+06
cpcal_drop_eco,bench_solve_cycles,1512
cpcal_drop_eco,cell_area_um2,1.33818e+06
cpcal_drop_eco,core_area_um2,2.77799e+06
cpcal_drop_eco,die_area_um2,2.81896e+06
cpcal_drop_eco,excepted_endpoints,12556
cpcal_drop_eco,exceptions,16
cpcal_drop_eco,hold_slack_ns,0.089611
cpcal_drop_eco,max_delays_ns,32
cpcal_drop_eco,period_ns,7.2727
cpcal_drop_eco,power_mw,35.0424
cpcal_drop_eco,setup_slack_ns,0.732593
cpcal_drop_eco,synth_cells,67334
cpcal_drop_eco,timed_endpoints,54416
cpcal_drop_eco,wire_length_um,4.37795e+06
cpcal_fast,bench_solve_cycles,1512
cpcal_fast,cell_area_um2,1.34399e+06
cpcal_fast,core_area_um2,2.77799e+06
cpcal_fast,die_area_um2,2.81896e+06
cpcal_fast,excepted_endpoints,12556
cpcal_fast,exceptions,16
cpcal_fast,hold_slack_ns,0.084748
cpcal_fast,max_delays_ns,31.25
cpcal_fast,period_ns,6.25
cpcal_fast,power_mw,41.0257
cpcal_fast,setup_slack_ns,0.374784
cpcal_fast,synth_cells,68779
cpcal_fast,timed_endpoints,54416
cpcal_fast,wire_length_um,4.46135e+06
