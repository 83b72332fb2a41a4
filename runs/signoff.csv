name,figure,value
fdmd,bench_cycles_per_line,256
fdmd,cell_area_um2,1.08272e+06
fdmd,core_area_um2,4.22708e+06
fdmd,die_area_um2,4.35658e+06
fdmd,excepted_endpoints,1778
fdmd,exceptions,7
fdmd,hold_slack_ns,0.058103
fdmd,max_delays_ns,8
fdmd,period_ns,8
fdmd,power_mw,71.5781
fdmd,setup_slack_ns,0.27086
fdmd,synth_cells,58233
fdmd,timed_endpoints,38944
fdmd,wire_length_um,3.2745e+06
