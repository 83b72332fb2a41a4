name,figure,value
fdmd,bench_cycles_per_line,256
fdmd,cell_area_um2,1.0856e+06
fdmd,core_area_um2,4.22708e+06
fdmd,die_area_um2,4.35658e+06
fdmd,excepted_endpoints,1772
fdmd,exceptions,7
fdmd,hold_slack_ns,0.053677
fdmd,max_delays_ns,8.51
fdmd,period_ns,8.51
fdmd,power_mw,67.5631
fdmd,setup_slack_ns,0.505636
fdmd,synth_cells,58359
fdmd,timed_endpoints,38935
fdmd,wire_length_um,3.30129e+06
