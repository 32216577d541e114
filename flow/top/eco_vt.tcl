# Last setup misses of the ECO revision: the threshold-voltage swaps that would mend them

# The swaps are found on extracted wires, and extraction drops the router's patches, so
# this session only writes them out, and eco_final.tcl applies them to the routed database.

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 6_route

# This session loads the slow corner alone, as sign-off does, so that the port budgets
# count from the same register.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_vt_work.spef
read_spef $out_dir/6_vt_work.spef

source [file dirname [info script]]/vt_swap.tcl

# The swaps stop at the ECO's allowance, worst paths first.
set channel [open $out_dir/reports/eco_route_counts.txt]
set counts [dict create {*}[read $channel]]
close $channel
set room [expr {[dict get $counts allowed] - [dict get $counts touched]}]

set report [open $out_dir/reports/eco_vt.txt w]
set swaps [open $out_dir/reports/eco_vt_swaps.txt w]
puts $report "setup_wns_before_ps [format %.1f [worst_slack -max]]"
puts $report "room $room"
set swapped [swap_to_slvt $::env(TOP_ECO_VT_MARGIN) $report $room $swaps]
puts $report "setup_wns_after_ps [format %.1f [worst_slack -max]]"
puts $report "cells_swapped $swapped"
puts $report "end of report"
close $report
close $swaps
file delete $out_dir/6_vt_work.spef

