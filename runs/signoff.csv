name,figure,value
jep_slice,bench_accepts_dropped,0
jep_slice,bench_cycles_per_crossing,2
jep_slice,bench_result_latency_cycles,10
jep_slice,cell_area_um2,997374
jep_slice,core_area_um2,5.36772e+06
jep_slice,die_area_um2,5.43564e+06
jep_slice,excepted_endpoints,3724
jep_slice,exceptions,24
jep_slice,hold_slack_ns,0.085095
jep_slice,max_delays_ns,6
jep_slice,period_ns,12.475
jep_slice,power_mw,146.624
jep_slice,setup_slack_ns,0.170413
jep_slice,synth_cells,54593
jep_slice,timed_endpoints,61822
jep_slice,wire_length_um,6.499e+06
jep_slice-eco,bench_accepts_dropped,0
jep_slice-eco,bench_cycles_per_crossing,2
jep_slice-eco,bench_result_latency_cycles,10
jep_slice-eco,cell_area_um2,975021
jep_slice-eco,core_area_um2,5.36772e+06
jep_slice-eco,die_area_um2,5.43564e+06
jep_slice-eco,excepted_endpoints,3716
jep_slice-eco,exceptions,24
jep_slice-eco,hold_slack_ns,0.098216
jep_slice-eco,max_delays_ns,6
jep_slice-eco,period_ns,12.475
jep_slice-eco,power_mw,172.003
jep_slice-eco,setup_slack_ns,0.376403
jep_slice-eco,synth_cells,56115
jep_slice-eco,timed_endpoints,61140
jep_slice-eco,wire_length_um,6.26901e+06
