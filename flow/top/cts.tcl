# Top clock trees, then setup and hold repair at SS and FF

source [file dirname [info script]]/common.tcl
load_stage 3_place
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
# Clock wires run on M6 and M7 over the slices and along the channels, and are estimated so.
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# Trees
# The builder reads each slice's insertion delay from its timing view, so the top's
# registers come out at the slices' own registers and the slice clock pins come out
# early by that much. The tree runs from the mid-west pin in balanced halves along the
# column; the spread of the slice clock pins is reported below.
set tree_options [list -root_buf $::env(TOP_CLOCK_ROOT) -buf_list $::env(TOP_CLOCK_BUFFERS)]
run_hook top_cts_options
# The spine's port buffers and repeaters are firm from placement on. While they were firm,
# the builder made a tree 130 ps deeper (run t24), whose slices missed hold on their packet
# outputs at FF by 49 ps, and 10,674 hold buffers there cost those outputs 44 ps of setup.
# They are released for the tree alone.
set spine_cells [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus PLACED
    set inst
}]
clock_tree_synthesis {*}$tree_options
foreach inst $spine_cells { $inst setPlacementStatus FIRM }

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_report cts_before_repair.rpt {
    report_clock_latency -include_internal_latency
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}
write_report cts_hold_ends.rpt {
    report_checks -path_delay min -group_path_count 50000 -slack_max 0 -format end
}

# Repair
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $cells_after_setup}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set summary [open $out_dir/reports/cts_summary.txt w]
foreach scene $::scenes {
    set pins {}
    for {set n 0} {$n < 8} {incr n} {
        with_output_to_variable text { report_arrival -scene $scene -digits 2 u_slice_$n/clk_core }
        if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no clk_core arrival at u_slice_$n/clk_core"
        }
        puts $summary "slice_${n}_clock_pin_${scene}_ps [format %.1f $late]"
        lappend pins $late
    }
    puts $summary "slice_clock_pin_spread_${scene}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]"
    puts $summary "setup_wns_${scene}_ps [format %.1f [worst_slack -max -corner $scene]]"
    puts $summary "setup_tns_${scene}_ps [format %.1f [total_negative_slack -max -corner $scene]]"
    puts $summary "hold_wns_${scene}_ps [format %.1f [worst_slack -min -corner $scene]]"
    puts $summary "hold_tns_${scene}_ps [format %.1f [total_negative_slack -min -corner $scene]]"
}
puts $summary "cells_added_by_setup_repair [expr {$cells_after_setup - $cells_before}]"
puts $summary "hold_buffers $hold_buffers"
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_report cts_clock.rpt {
    report_clock_latency -include_internal_latency
    report_clock_skew -setup
    report_clock_skew -hold
}
write_report cts_paths.rpt {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1
}

run_hook top_cts
save_stage 3_cts
