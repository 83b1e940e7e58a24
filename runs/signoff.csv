name,figure,value
cpcal,bench_solve_cycles,1508
cpcal,cell_area_um2,1.24001e+06
cpcal,core_area_um2,2.77799e+06
cpcal,die_area_um2,2.81896e+06
cpcal,excepted_endpoints,9624
cpcal,exceptions,16
cpcal,hold_slack_ns,0.081852
cpcal,max_delays_ns,32
cpcal,period_ns,7.2727
cpcal,power_mw,31.9686
cpcal,setup_slack_ns,0.72617
cpcal,synth_cells,63869
cpcal,timed_endpoints,49780
cpcal,wire_length_um,4.07011e+06
cpcal_drop,bench_solve_cycles,1512
cpcal_drop,cell_area_um2,1.33313e+06
cpcal_drop,core_area_um2,2.77799e+06
cpcal_drop,die_area_um2,2.81896e+06
cpcal_drop,excepted_endpoints,12544
cpcal_drop,exceptions,16
cpcal_drop,hold_slack_ns,0.090678
cpcal_drop,max_delays_ns,32
cpcal_drop,period_ns,7.2727
cpcal_drop,power_mw,37.9905
cpcal_drop,setup_slack_ns,0.459628
cpcal_drop,synth_cells,67553
cpcal_drop,timed_endpoints,54398
cpcal_drop,wire_length_um,4.3451e+06
