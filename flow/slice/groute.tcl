# Global route, repair on its parasitics at both corners

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_1_cts
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set block [ord::get_db_block]

# Clock trunks stay on the layers that the tree was estimated on.
set_routing_layers -signal $::env(SLICE_MIN_LAYER)-$::env(SLICE_MAX_LAYER) \
    -clock $::env(SLICE_CLOCK_WIRE_LAYER)-$::env(SLICE_MAX_LAYER)
set_global_routing_layer_adjustment $::env(SLICE_MIN_LAYER)-$::env(SLICE_MAX_LAYER) $::env(SLICE_ROUTE_ADJUSTMENT)

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_report groute_before_repair.rpt {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# repair
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose

# reports
set summary [open $reports/groute_summary.txt w]
foreach scene {slow fast} {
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

run_hook groute
save_stage 5_1_groute
