name,figure,value
int_slice,bench_head_latency_cycles,8
int_slice,bench_line_gbps,418.5
int_slice,cell_area_um2,6634.03
int_slice,core_area_um2,16859.4
int_slice,die_area_um2,17459.1
int_slice,excepted_endpoints,0
int_slice,exceptions,2
int_slice,hold_slack_ns,0.008527
int_slice,period_ns,0.941
int_slice,power_mw,78.7117
int_slice,setup_slack_ns,0.054254
int_slice,synth_cells,32948
int_slice,timed_endpoints,38226
int_slice,wire_length_um,366768
