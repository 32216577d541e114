name,figure,value
arouca_int,bench_head_latency_cycles,8
arouca_int,bench_line_gbps,418.5
arouca_int,cell_area_um2,6804.15
arouca_int,core_area_um2,179498
arouca_int,die_area_um2,179973
arouca_int,excepted_endpoints,429
arouca_int,exceptions,8
arouca_int,hold_slack_ns,0.009272
arouca_int,max_delays_ns,11.341
arouca_int,period_ns,0.941
arouca_int,power_mw,649.031
arouca_int,setup_slack_ns,0.04079
arouca_int,synth_cells,15653
arouca_int,timed_endpoints,43099
arouca_int,wire_length_um,870232
arouca_int_eco,bench_head_latency_cycles,8
arouca_int_eco,bench_line_gbps,418.5
arouca_int_eco,cell_area_um2,6827.8
arouca_int_eco,core_area_um2,179498
arouca_int_eco,die_area_um2,179973
arouca_int_eco,excepted_endpoints,429
arouca_int_eco,exceptions,8
arouca_int_eco,hold_slack_ns,0.005366
arouca_int_eco,max_delays_ns,11.341
arouca_int_eco,period_ns,0.941
arouca_int_eco,power_mw,649.737
arouca_int_eco,setup_slack_ns,-0.059011
arouca_int_eco,synth_cells,15653
arouca_int_eco,timed_endpoints,43099
arouca_int_eco,wire_length_um,1.33933e+06
int_slice,bench_head_latency_cycles,8
int_slice,bench_line_gbps,418.5
int_slice,cell_area_um2,6603.37
int_slice,core_area_um2,16859.4
int_slice,die_area_um2,17459.1
int_slice,excepted_endpoints,0
int_slice,exceptions,2
int_slice,hold_slack_ns,0.007367
int_slice,period_ns,0.941
int_slice,power_mw,78.8928
int_slice,setup_slack_ns,0.024792
int_slice,synth_cells,32604
int_slice,timed_endpoints,38226
int_slice,wire_length_um,390206
int_slice_eco,bench_head_latency_cycles,8
int_slice_eco,bench_line_gbps,418.5
int_slice_eco,cell_area_um2,6603.66
int_slice_eco,core_area_um2,16859.4
int_slice_eco,die_area_um2,17459.1
int_slice_eco,excepted_endpoints,0
int_slice_eco,exceptions,2
int_slice_eco,hold_slack_ns,0.007368
int_slice_eco,period_ns,0.941
int_slice_eco,power_mw,78.8945
int_slice_eco,setup_slack_ns,0.031142
int_slice_eco,synth_cells,32604
int_slice_eco,timed_endpoints,38226
int_slice_eco,wire_length_um,390187
