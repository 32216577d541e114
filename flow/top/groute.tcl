# Global route of the top, repair on its wires at SS and FF

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 3_cts
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

global_route -congestion_report_file $out_dir/reports/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
write_report groute_before_repair.rpt {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# Repair on routed wires
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
if {$::env(TOP_GROUTE_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
}
repair_timing -hold -hold_margin $::env(TOP_GROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/groute_congestion_repaired.rpt
write_guides $out_dir/4_groute.guide
estimate_parasitics -global_routing
check_placement -verbose

# Reports
set summary [open $out_dir/reports/groute_summary.txt w]
foreach scene $::scenes {
    puts $summary "setup_wns_${scene}_ps [format %.1f [worst_slack -max -corner $scene]]"
    puts $summary "setup_tns_${scene}_ps [format %.1f [total_negative_slack -max -corner $scene]]"
    puts $summary "hold_wns_${scene}_ps [format %.1f [worst_slack -min -corner $scene]]"
    puts $summary "hold_tns_${scene}_ps [format %.1f [total_negative_slack -min -corner $scene]]"
}
puts $summary "cells_added_by_repair [expr {[llength [$block getInsts]] - $cells_before}]"
puts $summary "instances [llength [$block getInsts]]"
close $summary
write_report groute_paths.rpt {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 10 -digits 1
}
write_report groute_endpoints.rpt {
    report_checks -path_delay max -group_path_count 400 -sort_by_slack -format end
}

run_hook top_groute
save_stage 4_groute
