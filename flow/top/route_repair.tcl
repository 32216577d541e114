# Clock tree, setup and hold repair on the routed top's extracted parasitics, then the route again

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clean_route.tcl
set ::clock_tree_built 1
load_stage 5_route
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# Leftover route violations
clean_route $out_dir/reports/route_drc.rpt route_drc

# Timing sees the extracted wires only once they are read back as SPEF, and repair
# estimates the nets that it adds or changes from the layers below.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layers {M6 M7}
proc annotate_parasitics {} {
    extract_parasitics {*}$::extraction
    write_spef $::out_dir/5_repair_work.spef
    foreach scene $::scenes {
        read_spef -corner $scene $::out_dir/5_repair_work.spef
    }
}

# The tree was balanced on estimated wires, and its routes come out on other layers and
# lengths. It is evened out on the routed and extracted wires first.
annotate_parasitics
write_report repair_clock_before.rpt {report_clock_latency -include_internal_latency}
set route_options {}
run_hook top_route_options
run_hook top_clock_repair
annotate_parasitics
write_report repair_clock_after.rpt {report_clock_latency -include_internal_latency}
write_report repair_before.rpt {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 200 -format end
}

source [file dirname [info script]]/stage_skew.tcl

# Slice clock pins
# The tree is balanced on estimated wires, and after routing and the tree's own repair the
# slice clock pins of run t32 still spread 20.7 ps at SS, where one BUFx8 step of 28 ps had
# moved slice 3 from 7 ps early to 7 ps late. Every early pin now gets one delay buffer, of
# the size whose trial lands nearest a common target at both SS and FF. Trials on run t32's
# wires put BUFx12f at 21 ps SS and 11 ps FF, up to BUFx2 at 43 and 20 ps. A pin that lies
# further ahead first gets TOP_SKEW_BUFFERs in series.
proc slice_pin_arrival {slice scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $slice/clk_core }
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clk_core arrival at $slice/clk_core"
    }
    return $late
}

proc delay_slice_clock {slice cell name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[[$block findInst $slice] findITerm clk_core] getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/clk_core] -location $location \
        -buffer_name $name -net_name $name
    set added [get_cells -quiet ${name}*]
    if {[llength $added] != 1} { error "no single buffer named $name at $slice" }
    return [get_full_name $added]
}

# Each trial buffer is removed by its own name, since remove_buffers without one takes
# every buffer of the design.
proc slice_clock_options {slice} {
    set options [list [list {} [slice_pin_arrival $slice slow] [slice_pin_arrival $slice fast]]]
    foreach cell $::env(TOP_SLICE_CLOCK_DELAY_CELLS) {
        set trial [delay_slice_clock $slice $cell ${slice}_clock_trial]
        lappend options [list $cell [slice_pin_arrival $slice slow] [slice_pin_arrival $slice fast]]
        remove_buffers $trial
    }
    return $options
}

proc value_spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Within TOP_SLICE_CLOCK_SPREAD_PS the choice with fewer buffers wins. The pins of run t34
# spread 11 ps at FF without buffers, in another order than at SS, so all eight took one.
proc better_choice {spread count best_spread best_count} {
    set tolerance $::env(TOP_SLICE_CLOCK_SPREAD_PS)
    if {$spread <= $tolerance && $best_spread <= $tolerance} {
        return [expr {$count < $best_count || ($count == $best_count && $spread < $best_spread)}]
    }
    return [expr {$spread < $best_spread}]
}

proc balance_slice_clocks {} {
    set block [ord::get_db_block]
    set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]

    # Coarse steps
    for {set step 0} {$step < 4} {incr step} {
        set arrivals [lmap slice $slices { slice_pin_arrival $slice slow }]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set moved 0
        foreach slice $slices arrival $arrivals {
            if {$latest - $arrival > $::env(TOP_SLICE_CLOCK_STEP_PS) + 20.0} {
                delay_slice_clock $slice $::env(TOP_SKEW_BUFFER) ${slice}_clock_delay
                puts [format "%s clock pin at %.1f ps, one coarse delay buffer" $slice $arrival]
                set moved 1
            }
        }
        if {!$moved} break
    }

    # Fine step, one buffer at most, chosen for the smallest spread at SS and FF
    set options [dict create]
    foreach slice $slices { dict set options $slice [slice_clock_options $slice] }
    set best {}
    set best_spread Inf
    set best_count 0
    dict for {slice slice_options} $options {
        foreach target $slice_options {
            lassign $target - target_slow target_fast
            set choice [dict create]
            dict for {other other_options} $options {
                set nearest {}
                set nearest_cost Inf
                foreach option $other_options {
                    lassign $option - slow fast
                    set cost [expr {max(abs($slow - $target_slow), abs($fast - $target_fast))}]
                    if {$cost < $nearest_cost} {
                        set nearest $option
                        set nearest_cost $cost
                    }
                }
                dict set choice $other $nearest
            }
            set slow_values [lmap option [dict values $choice] { lindex $option 1 }]
            set fast_values [lmap option [dict values $choice] { lindex $option 2 }]
            set choice_spread [expr {max([value_spread $slow_values], [value_spread $fast_values])}]
            set count [llength [lsearch -all -not -index 0 [dict values $choice] {}]]
            if {[better_choice $choice_spread $count $best_spread $best_count]} {
                set best $choice
                set best_spread $choice_spread
                set best_count $count
            }
        }
    }
    dict for {slice option} $best {
        lassign $option cell slow fast
        if {$cell ne ""} {
            delay_slice_clock $slice $cell ${slice}_clock_delay
        }
        puts [format "%s clock pin to %.1f ps SS, %.1f ps FF, delay buffer %s" $slice $slow $fast \
            [expr {$cell eq "" ? "none" : $cell}]]
    }
    puts [format "slice clock pins spread %.1f ps by trial" $best_spread]
}

# Slew on the spine's runs
# The runs are kept from repair, but a run that the router had to lead round a crowded
# band can break the slew limit (u_slice_5/md_data[138], 0.38 ns against 0.32 ns, run t32,
# over a detour through the west strip). Such nets are released to repair_design.
proc release_slew_nets {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set released {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend released [$net getName]
        }
    }
    puts "[llength $released] spine nets over the slew limit released to repair: $released"
}

# Repair
# Cells that repair adds or resizes are placed and routed again; the rest keep their wires.
# A second round takes what the new wires of the first left over, mostly slew on the runs
# that the spine keeps from buffering, where only their drivers can be sized.
set cells_before [llength [$block getInsts]]
set summary [open $out_dir/reports/repair_summary.txt w]
for {set round 1} {$round <= $::env(TOP_REPAIR_ROUNDS)} {incr round} {
    if {$round > 1} {
        annotate_parasitics
    }
    puts $summary "round_${round}_setup_wns_ps [format %.1f [worst_slack -max]]"
    puts $summary "round_${round}_hold_wns_ps [format %.1f [worst_slack -min]]"
    global_route -start_incremental
    if {$round == 1} {
        balance_slice_clocks
        skew_stages repair_stage_skew.rpt
        release_slew_nets
    }
    repair_design
    repair_timing -setup -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) -repair_tns 100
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
