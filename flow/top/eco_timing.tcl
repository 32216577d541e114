# Last setup misses on the routed top, by threshold-voltage swaps in place

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 5_repair

# This session loads the slow corner alone, as sign-off does, so that the port budgets
# count from the same register. With both corners loaded the budgets count from a register
# chosen for both, which put link 7's inputs 41.6 ps worse than alone at SS (run t34).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_eco_work.spef
read_spef $out_dir/5_eco_work.spef

# The port buffers and spine repeaters that repair keeps its hands off may swap too.
source [file dirname [info script]]/vt_swap.tcl
set report [open $out_dir/reports/eco_timing.txt w]
puts $report "setup_wns_before_ps [format %.1f [worst_slack -max]]"
set swapped [swap_to_slvt $::env(TOP_ECO_SETUP_MARGIN) $report]
puts $report "setup_wns_after_ps [format %.1f [worst_slack -max]]"
puts $report "cells_swapped $swapped"
puts $report "end of report"
close $report

file delete $out_dir/5_eco_work.spef
save_stage 5_eco
