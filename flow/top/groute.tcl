# First global route of the top and its timing

source [file dirname [info script]]/common.tcl
load_stage 3_place
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Over a slice the top may use M7 alone. An abstract taken before the slice is routed
# blocks only its grid, so M2 to M6 are closed over every slice here, short of a 1 um
# border that keeps the edge pins reachable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($dbu) + 1}] [expr {[$box yMin] / double($dbu) + 1}] \
                   [expr {[$box xMax] / double($dbu) - 1}] [expr {[$box yMax] / double($dbu) - 1}]]
    foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
}

global_route -congestion_report_file $out_dir/reports/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_tns > $out_dir/reports/groute_summary.rpt
report_wns >> $out_dir/reports/groute_summary.rpt

# Repair on routed wires
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/groute_congestion.rpt
write_guides $out_dir/4_groute.guide

estimate_parasitics -global_routing
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $out_dir/reports/groute_setup.rpt
report_checks -path_delay max -group_path_count 400 -sort_by_slack -format end > $out_dir/reports/groute_endpoints.rpt
report_tns >> $out_dir/reports/groute_summary.rpt
report_wns >> $out_dir/reports/groute_summary.rpt

save_stage 4_groute
