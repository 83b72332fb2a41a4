name,figure,value
fdmd,bench_cycles_per_line,256
fdmd,cell_area_um2,1.0856e+06
fdmd,core_area_um2,4.22708e+06
fdmd,die_area_um2,4.35658e+06
fdmd,excepted_endpoints,1762
fdmd,exceptions,7
fdmd,hold_slack_ns,0.053677
fdmd,max_delays_ns,8.51
fdmd,period_ns,8.51
fdmd,power_mw,67.5437
fdmd,setup_slack_ns,0.50543
fdmd,synth_cells,58436
fdmd,timed_endpoints,38911
fdmd,wire_length_um,3.29815e+06
fdmd_run_end,bench_cycles_per_line,256
fdmd_run_end,cell_area_um2,1.0856e+06
fdmd_run_end,core_area_um2,4.22708e+06
fdmd_run_end,die_area_um2,4.35658e+06
fdmd_run_end,excepted_endpoints,1772
fdmd_run_end,exceptions,7
fdmd_run_end,hold_slack_ns,0.053677
fdmd_run_end,max_delays_ns,8.51
fdmd_run_end,period_ns,8.51
fdmd_run_end,power_mw,67.5631
fdmd_run_end,setup_slack_ns,0.505636
fdmd_run_end,synth_cells,58359
fdmd_run_end,timed_endpoints,38935
fdmd_run_end,wire_length_um,3.30129e+06
