# Clock tree, setup and hold repair on the routed top's extracted parasitics, then the route again

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clean_route.tcl
set ::clock_tree_built 1
load_stage 5_route
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# Leftover route violations
clean_route $out_dir/reports/route_drc.rpt route_drc

# The tree was balanced on estimated wires, and its routes come out on other layers and
# lengths. It is evened out on the routed and extracted wires first.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extraction
write_report repair_clock_before.rpt {report_clock_latency -include_internal_latency}
set route_options {}
run_hook top_route_options
run_hook top_clock_repair
extract_parasitics {*}$extraction
write_report repair_clock_after.rpt {report_clock_latency -include_internal_latency}
write_report repair_before.rpt {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 200 -format end
}

# Useful skew at link 6's stage
# Link 6's data registers came out 25 to 32 ps before the mean of the top's registers in
# runs t24 to t26, and its input runs from two slices away missed setup by up to 56 ps,
# while its runs on to slice 6 had 70 ps and more to spare. Where they are still more than
# 10 ps early, each leaf net gives their clock pins a buffer of their own.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}
proc skew_link_6 {} {
    set registers [get_cells {gen_port\[6\].u_md_stage.main_data_n* gen_port\[6\].u_md_stage.skid_data_n*}]
    set stage_pins [get_pins -of_objects $registers -filter "name == CLK"]
    set top_pins [lmap pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin arrival_max_rise] in {"" INF}} continue
        set pin
    }]
    set early [expr {[mean_arrival $top_pins] - [mean_arrival $stage_pins]}]
    puts [format "link 6 data registers %.1f ps before the top's mean" $early]
    if {$early < 10.0} return
    set leaves [dict create]
    foreach pin $stage_pins { dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin }
    foreach {net pins} $leaves {
        insert_buffer -buffer_cell $::env(TOP_SKEW_BUFFER) -load_pins $pins -buffer_name md6_skew -net_name md6_skew
    }
    puts "[dict size $leaves] skew buffers at link 6's stage"
}

# Slice clock pins
# The tree is balanced on estimated wires, and after routing and the tree's own repair the
# slice clock pins of run t28 spread 50 ps at SS (slice 3 at 344 ps, slice 4 at 394 ps), and
# the block's registers 104.8 ps, over the 100 ps allowed. Each slice pin that comes out
# early gets clock buffers in series ahead of it, one for every TOP_SLICE_CLOCK_STEP_PS that
# it lies before the latest slice pin at SS (a BUFx8 there added 25 to 31 ps at SS and 13 to
# 17 ps at FF in t28).
proc slice_pin_arrival {slice} {
    with_output_to_variable text { report_arrival -scene slow -digits 2 $slice/clk_core }
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clk_core arrival at $slice/clk_core"
    }
    return $late
}
proc balance_slice_clocks {} {
    set block [ord::get_db_block]
    set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
    set arrivals [dict create]
    foreach slice $slices { dict set arrivals $slice [slice_pin_arrival $slice] }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set dbu [$block getDbUnitsPerMicron]
    dict for {slice arrival} $arrivals {
        set count [expr {int(round(($latest - $arrival) / $::env(TOP_SLICE_CLOCK_STEP_PS)))}]
        lassign [[[$block findInst $slice] findITerm clk_core] getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_buffer -buffer_cell $::env(TOP_SKEW_BUFFER) -load_pins [get_pins $slice/clk_core] \
                -location $location -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
        }
        puts [format "%s clock pin at %.1f ps, %d delay buffers" $slice $arrival $count]
    }
}

# Repair
# Cells that repair adds or resizes are placed and routed again; the rest keep their wires.
# A second round takes what the new wires of the first left over, mostly slew on the runs
# that the spine keeps from buffering, where only their drivers can be sized.
set cells_before [llength [$block getInsts]]
set summary [open $out_dir/reports/repair_summary.txt w]
for {set round 1} {$round <= $::env(TOP_REPAIR_ROUNDS)} {incr round} {
    if {$round > 1} {
        extract_parasitics {*}$extraction
    }
    puts $summary "round_${round}_setup_wns_ps [format %.1f [worst_slack -max]]"
    puts $summary "round_${round}_hold_wns_ps [format %.1f [worst_slack -min]]"
    global_route -start_incremental
    if {$round == 1} {
        balance_slice_clocks
        skew_link_6
    }
    repair_design
    repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(TOP_REPAIR_HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out_dir/reports/repair_drc_$round.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -verbose 1 {*}$route_options
    clean_route $out_dir/reports/repair_drc_$round.rpt repair_drc_$round
}
puts $summary "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
close $summary

run_hook top_route_repair
save_stage 5_repair
