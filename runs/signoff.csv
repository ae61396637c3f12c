name,figure,value
che,bench_slot_cycles,24087
che,cell_area_um2,1.04116e+06
che,core_area_um2,2.5513e+06
che,die_area_um2,2.59412e+06
che,excepted_endpoints,4916
che,exceptions,14
che,hold_slack_ns,0.065125
che,max_delays_ns,8
che,period_ns,8.9799
che,power_mw,35.5346
che,setup_slack_ns,1.0756
che,synth_cells,54976
che,timed_endpoints,35587
che,wire_length_um,3.76634e+06
che_128,bench_slot_cycles,24084
che_128,cell_area_um2,1.0414e+06
che_128,core_area_um2,2.5513e+06
che_128,die_area_um2,2.59412e+06
che_128,excepted_endpoints,4916
che_128,exceptions,14
che_128,hold_slack_ns,0.065094
che_128,max_delays_ns,7.5
che_128,period_ns,7.8125
che_128,power_mw,40.789
che_128,setup_slack_ns,0.051755
che_128,synth_cells,54976
che_128,timed_endpoints,35587
che_128,wire_length_um,3.76603e+06
che_b,bench_slot_cycles,24084
che_b,cell_area_um2,1.09578e+06
che_b,core_area_um2,2.5513e+06
che_b,die_area_um2,2.59412e+06
che_b,excepted_endpoints,4988
che_b,exceptions,14
che_b,hold_slack_ns,0.152699
che_b,max_delays_ns,8
che_b,period_ns,8.68055
che_b,power_mw,29.6043
che_b,setup_slack_ns,0.844942
che_b,synth_cells,55009
che_b,timed_endpoints,35871
che_b,wire_length_um,3.93658e+06
che_b1,bench_slot_cycles,24084
che_b1,cell_area_um2,1.09578e+06
che_b1,core_area_um2,2.5513e+06
che_b1,die_area_um2,2.59412e+06
che_b1,excepted_endpoints,4988
che_b1,exceptions,14
che_b1,hold_slack_ns,0.152699
che_b1,max_delays_ns,8
che_b1,period_ns,8.68055
che_b1,power_mw,29.6046
che_b1,setup_slack_ns,0.844942
che_b1,synth_cells,55214
che_b1,timed_endpoints,35871
che_b1,wire_length_um,3.93981e+06
che_eco,bench_slot_cycles,24084
che_eco,cell_area_um2,1.04116e+06
che_eco,core_area_um2,2.5513e+06
che_eco,die_area_um2,2.59412e+06
che_eco,excepted_endpoints,4916
che_eco,exceptions,14
che_eco,hold_slack_ns,0.065125
che_eco,max_delays_ns,8
che_eco,period_ns,8.68055
che_eco,power_mw,36.7489
che_eco,setup_slack_ns,0.785148
che_eco,synth_cells,54976
che_eco,timed_endpoints,35587
che_eco,wire_length_um,3.76634e+06
che_lp,bench_slot_cycles,24084
che_lp,cell_area_um2,1.03244e+06
che_lp,core_area_um2,2.5513e+06
che_lp,die_area_um2,2.59412e+06
che_lp,excepted_endpoints,4916
che_lp,exceptions,14
che_lp,hold_slack_ns,0.064244
che_lp,max_delays_ns,8
che_lp,period_ns,8.68055
che_lp,power_mw,36.6077
che_lp,setup_slack_ns,0.280198
che_lp,synth_cells,54976
che_lp,timed_endpoints,35587
che_lp,wire_length_um,3.76493e+06
