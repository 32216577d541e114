# Filler, final database and netlist, extracted timing at SS and FF

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 5_eco
set block [ord::get_db_block]

filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$::env(TOP_FILL_CELLS)] $out_dir/6_final.v

# Router's rule check on the filled layout
drt::check_drc -output_file $out_dir/reports/final_drc.rpt
set markers [$block findMarkerCategory DRC]
set drc_markers [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]

# Extracted timing, the same parasitics read for each corner
# With both corners loaded the port budgets count from a register chosen for both, so the
# port paths here differ from sign-off's, which times each corner alone. The ECO stage's
# report has SS alone.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach scene $::scenes {
    read_spef -corner $scene $out_dir/6_final.spef
}

set summary [open $out_dir/reports/final_summary.txt w]
foreach scene $::scenes {
    puts $summary "setup_wns_${scene}_ps [format %.1f [worst_slack -max -corner $scene]]"
    puts $summary "setup_tns_${scene}_ps [format %.1f [total_negative_slack -max -corner $scene]]"
    puts $summary "hold_wns_${scene}_ps [format %.1f [worst_slack -min -corner $scene]]"
    puts $summary "hold_tns_${scene}_ps [format %.1f [total_negative_slack -min -corner $scene]]"
}
puts $summary "drc_markers $drc_markers"
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_report final_clock.rpt {
    report_clock_latency -include_internal_latency
    report_clock_skew -setup
    report_clock_skew -hold
}
write_report final_paths.rpt {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 10 -digits 1
}
write_report final_area.rpt {report_design_area}

run_hook top_final
