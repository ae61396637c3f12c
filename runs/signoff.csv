name,figure,value
che,bench_slot_cycles,24198
che,cell_area_um2,989458
che,core_area_um2,2.4474e+06
che,die_area_um2,2.48935e+06
che,excepted_endpoints,4926
che,exceptions,14
che,hold_slack_ns,0.06077
che,max_delays_ns,8
che,period_ns,8.9799
che,power_mw,29.733
che,setup_slack_ns,1.12262
che,synth_cells,51496
che,timed_endpoints,33787
che,wire_length_um,3.62665e+06
