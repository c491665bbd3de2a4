name,figure,value
rxbb,bench_arm_cycles,1152
rxbb,bench_sample_cycles,18
rxbb,cell_area_um2,972696
rxbb,core_area_um2,2.48031e+06
rxbb,die_area_um2,2.56871e+06
rxbb,excepted_endpoints,8
rxbb,exceptions,11
rxbb,hold_slack_ns,0.063303
rxbb,max_delays_ns,6.944
rxbb,period_ns,6.944
rxbb,power_mw,69.8204
rxbb,setup_slack_ns,0.014971
rxbb,synth_cells,87597
rxbb,timed_endpoints,35613
rxbb,wire_length_um,2.78689e+06
