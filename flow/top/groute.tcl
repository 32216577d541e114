# First global route of the top and its timing

source [file dirname [info script]]/common.tcl
load_stage 3_place
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

global_route -congestion_report_file $out_dir/reports/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_tns > $out_dir/reports/groute_summary.rpt
report_wns >> $out_dir/reports/groute_summary.rpt

# Repair on routed wires
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/groute_congestion_repaired.rpt
write_guides $out_dir/4_groute.guide

estimate_parasitics -global_routing
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $out_dir/reports/groute_setup.rpt
report_checks -path_delay max -group_path_count 400 -sort_by_slack -format end > $out_dir/reports/groute_endpoints.rpt
report_tns >> $out_dir/reports/groute_summary.rpt
report_wns >> $out_dir/reports/groute_summary.rpt

save_stage 4_groute
