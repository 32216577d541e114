# ECO database timed at one corner: setup, hold and the electrical limits

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 6_final
read_spef $out_dir/6_final.spef

set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]

set channel [open $out_dir/reports/eco_timing_$corner.txt w]
puts $channel [format "setup_wns_%s_ps %.1f" $corner $setup]
puts $channel [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max]]
puts $channel [format "hold_wns_%s_ps %.1f" $corner $hold]
puts $channel [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min]]
dict for {limit count} $limits {
    puts $channel "max_${limit}_violations_$corner $count"
}
close $channel

write_report eco_paths_$corner.rpt {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 10 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

if {$setup < 0 || $hold < 0} {
    error [format "the ECO misses at %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
if {[tcl::mathop::+ {*}[dict values $limits]] > 0} {
    error "the ECO breaks electrical limits at $corner: $limits"
}
