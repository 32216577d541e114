name,figure,value
int_slice,bench_head_latency_cycles,8
int_slice,bench_line_gbps,418.5
int_slice,cell_area_um2,6685.73
int_slice,core_area_um2,16859.4
int_slice,die_area_um2,17459.1
int_slice,excepted_endpoints,0
int_slice,exceptions,2
int_slice,hold_slack_ns,0.007887
int_slice,period_ns,0.941
int_slice,power_mw,78.3639
int_slice,setup_slack_ns,0.060795
int_slice,synth_cells,32948
int_slice,timed_endpoints,38226
int_slice,wire_length_um,362382
