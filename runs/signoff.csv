name,figure,value
rxbb,bench_arm_cycles,1152
rxbb,bench_sample_cycles,18
rxbb,cell_area_um2,971983
rxbb,core_area_um2,2.45674e+06
rxbb,die_area_um2,2.54473e+06
rxbb,excepted_endpoints,8
rxbb,exceptions,11
rxbb,hold_slack_ns,0.071985
rxbb,max_delays_ns,6.944
rxbb,period_ns,6.944
rxbb,power_mw,68.1023
rxbb,setup_slack_ns,0.136273
rxbb,synth_cells,87360
rxbb,timed_endpoints,35598
rxbb,wire_length_um,2.77824e+06
