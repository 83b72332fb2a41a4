name,figure,value
fdmd,bench_cycles_per_line,256
fdmd,cell_area_um2,1.14894e+06
fdmd,core_area_um2,4.22708e+06
fdmd,die_area_um2,4.35658e+06
fdmd,excepted_endpoints,1760
fdmd,exceptions,7
fdmd,hold_slack_ns,0.068294
fdmd,max_delays_ns,8.51
fdmd,period_ns,8.51
fdmd,power_mw,83.5036
fdmd,setup_slack_ns,0.270167
fdmd,synth_cells,58436
fdmd,timed_endpoints,38910
fdmd,wire_length_um,3.40108e+06
