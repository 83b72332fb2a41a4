name,figure,value
fdmd,bench_cycles_per_line,256
fdmd,cell_area_um2,1.07809e+06
fdmd,core_area_um2,4.22708e+06
fdmd,die_area_um2,4.35658e+06
fdmd,excepted_endpoints,1798
fdmd,exceptions,7
fdmd,hold_slack_ns,0.049811
fdmd,max_delays_ns,8
fdmd,period_ns,8
fdmd,power_mw,70.9639
fdmd,setup_slack_ns,0.161898
fdmd,synth_cells,58359
fdmd,timed_endpoints,38948
fdmd,wire_length_um,3.285e+06
