# Global route and congestion

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_3_place
set_routing_layers -signal $::env(SLICE_MIN_LAYER)-$::env(SLICE_MAX_LAYER)

global_route -allow_congestion -verbose
estimate_parasitics -global_routing

set summary [open $reports/groute_summary.txt w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
close $summary

run_hook groute
save_stage 5_1_groute
