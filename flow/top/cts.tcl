# Top clock trees, then setup and hold repair at SS and FF

source [file dirname [info script]]/common.tcl
load_stage 3_place
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
# Clock wires run on M6 and M7 over the slices and along the channels, and are estimated so.
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# Trunk and trees
# The trunk is built here as a balanced binary tree from the mid-west pin to one tap per
# channel. The tree builder then builds each channel's tree from its tap, reading each
# slice's insertion delay from its timing view, so the channel's registers come out with
# the slice's own registers. Left to build the whole column, the builder clustered sinks of
# neighbouring channels through the strips and balanced every branch to the longest of
# those detours, which came out 100 ps deeper when the slices' north pins moved (run t69).
set tree_options [list -root_buf $::env(TOP_CLOCK_ROOT) -buf_list $::env(TOP_CLOCK_BUFFERS)]
run_hook top_cts_options
source [file dirname [info script]]/clock_trunk.tcl
# The spine's port buffers and repeaters stay firm while the channels' trees are built.
# The gates' trees come first, so that each channel's tree counts the time behind its gates.
clock_tree_synthesis {*}$tree_options -clk_nets $gated_nets
clock_tree_synthesis {*}$tree_options -clk_nets [concat [lmap net $tap_nets { $net getName }] clk_tod]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Taps evened out
# Each channel's tree is balanced only within itself, and the channels' registers came out
# up to 87 ps apart at SS. The port budgets count from the mean arrival of the registers at
# the ports, so the taps are evened out on those: the md stages' registers. Every tap whose
# registers lie more than TOP_CLOCK_TAP_STEP_PS ahead of the latest such channel's mean
# gets one more trunk buffer ahead of it, until none does. The north channel holds no
# port register and is left as it comes. Only clk_core registers count: the time-of-day
# registers sit at about 220 ps.
set top_registers [lmap pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    if {[string match u_slice_* [get_full_name $pin]]} continue
    if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne "clk_core"} continue
    set pin
}]
set data_ports [get_ports {md* pkt*}]
set port_pins [concat [get_fanout -from $data_ports -endpoints_only] [get_fanin -to $data_ports -startpoints_only]]
set port_names [lsort -unique [lmap pin $port_pins {
    if {[get_property $pin is_port]} continue
    get_full_name [get_cells -of_objects $pin]
}]]
set port_registers [lmap pin $top_registers {
    if {[lsearch -sorted $port_names [get_full_name [get_cells -of_objects $pin]]] < 0} continue
    set pin
}]
puts "[llength $port_registers] of [llength $top_registers] top registers at the data ports"

proc channel_means {pins} {
    global block dbu
    array set sum {}
    array set count {}
    for {set n 0} {$n < 8} {incr n} { set sum($n) 0.0; set count($n) 0 }
    foreach pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set n [nearest_channel [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
        set sum($n) [expr {$sum($n) + [get_property $pin arrival_max_rise]}]
        incr count($n)
    }
    lmap n {0 1 2 3 4 5 6 7} { expr {$count($n) ? $sum($n) / $count($n) : ""} }
}
proc tap_means {} {
    global top_registers port_registers
    lmap port [channel_means $port_registers] all [channel_means $top_registers] {
        expr {$port ne "" ? $port : $all}
    }
}
set port_channels [lmap mean [channel_means $port_registers] { expr {$mean ne ""} }]
set means [tap_means]
puts "channel register means [lmap mean $means { format %.1f $mean }] ps"
set latest [tcl::mathfunc::max {*}[lmap mean $means port $port_channels { expr {$port ? $mean : [continue]} }]]
for {set round 0} {$round < 8} {incr round} {
    set delayed 0
    for {set n 0} {$n < 8} {incr n} {
        if {$latest - [lindex $means $n] < $::env(TOP_CLOCK_TAP_STEP_PS)} continue
        set tap [$block findInst clock_tap_$n]
        set input [[$tap findITerm A] getNet]
        lassign [$tap getLocation] x y
        $tap setDoNotTouch 0
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect [trunk_buffer clock_tap_${n}_delay$round $input \
            [expr {$feed_x + 3.0 + $round}] [expr {$y / double($dbu)}]]
        $tap setDoNotTouch 1
        set delayed 1
    }
    if {!$delayed} break
    detailed_placement
    foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
    set_dont_touch [lmap inst $trunk_cells { $inst getName }]
    estimate_parasitics -placement
    set means [tap_means]
    puts "channel register means after round $round: [lmap mean $means { format %.1f $mean }] ps"
}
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
