# Detailed route M2 to M6, then antennas

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_1_groute
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SLICE_MIN_LAYER)-$::env(SLICE_MAX_LAYER) \
    -clock $::env(SLICE_CLOCK_WIRE_LAYER)-$::env(SLICE_MAX_LAYER)

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(SLICE_MIN_LAYER) \
    -top_routing_layer $::env(SLICE_MAX_LAYER) -verbose 1

# The kit's LEF has no antenna rules and no diode cell, so a violation here
# can only be mended with jumpers.
set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(SLICE_MIN_LAYER) \
        -top_routing_layer $::env(SLICE_MAX_LAYER) -verbose 1
    set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
}

set summary [open $reports/route_summary.txt w]
puts $summary "antenna_violations $antenna_violations"
close $summary

run_hook route
save_stage 5_2_route
