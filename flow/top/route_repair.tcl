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

# Useful skew at the metadata stages
# A stage's inputs come from the md pins over up to three slices, and its outputs go on to
# one slice. In run t32 link 6's inputs missed setup by 10.0 ps at sign-off, and link 4's by
# 11.5 ps, while the runs from the same registers to the slices had over 150 ps to spare.
# This session loads both corners, and its port budgets count from a register chosen for
# both, so it reads the inputs about 40 ps worse than sign-off at SS (run t34). Each leaf
# net of a stage's data registers whose inputs lie under TOP_STAGE_SKEW_TARGET_PS tries the delay
# cells on those registers' clock pins alone. It keeps the one that adds the least delay
# and still brings the inputs to TOP_STAGE_SKEW_TARGET_PS here, or else the one that leaves
# the most slack on both sides, if it gains over 3 ps. In run t34 the largest on every
# leaf (BUFx2, about 50 ps) broke hold in flat timing at SS by 6.5 ps, from link 5's pins
# to its skid registers, since over the whole block the budgets count from an earlier
# register.
proc worst_pin_slack {pins} {
    set worst Inf
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc stage_slacks {registers} {
    list [worst_pin_slack [get_pins -of_objects $registers -filter "name == D"]] \
        [worst_pin_slack [get_pins -of_objects $registers -filter "name == QN"]]
}

# Puts cell on the clock pins alone, evaluates script in the caller, takes the cell out
# again and returns what the script gave.
proc trial_delay_cell {cell pins name script} {
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name
    set trial [get_cells -quiet $name*]
    if {[llength $trial] != 1} { error "no single trial buffer $name" }
    set result [uplevel 1 $script]
    remove_buffers [get_full_name $trial]
    return $result
}

proc skew_stages {} {
    if {![llength $::env(TOP_STAGE_SKEW_CELLS)]} { error "no delay cells for the stages' skew" }
    set added 0
    for {set link 0} {$link < 8} {incr link} {
        set registers [get_cells -quiet [list gen_port\\\[$link\\\].u_md_stage.main_data_n* gen_port\\\[$link\\\].u_md_stage.skid_data_n*]]
        if {![llength $registers]} { error "no data registers at link $link's stage" }
        set leaves [dict create]
        foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
        foreach {net pins} $leaves {
            set cells [get_cells -of_objects $pins]
            lassign [stage_slacks $cells] input output
            if {$input >= $::env(TOP_STAGE_SKEW_TARGET_PS)} continue
            set best {}
            set best_worst [expr {min($input, $output)}]
            set least {}
            set least_gain Inf
            foreach cell $::env(TOP_STAGE_SKEW_CELLS) {
                lassign [trial_delay_cell $cell $pins md${link}_skew_trial {stage_slacks $cells}] trial_input trial_output
                if {min($trial_input, $trial_output) > $best_worst + 3.0} {
                    set best $cell
                    set best_worst [expr {min($trial_input, $trial_output)}]
                }
                set gain [expr {$trial_input - $input}]
                if {$trial_input >= $::env(TOP_STAGE_SKEW_TARGET_PS) && $trial_output >= $trial_input && $gain < $least_gain} {
                    set least $cell
                    set least_gain $gain
                }
            }
            if {$least ne ""} { set best $least }
            if {$best eq ""} {
                puts [format "link %d leaf %s: input %.1f ps, output %.1f ps, no skew buffer" $link $net $input $output]
                continue
            }
            insert_buffer -buffer_cell $best -load_pins $pins -buffer_name md${link}_skew -net_name md${link}_skew
            lassign [stage_slacks $cells] new_input new_output
            puts [format "link %d leaf %s: input %.1f to %.1f ps, output %.1f to %.1f ps, %s" \
                $link $net $input $new_input $output $new_output $best]
            incr added
        }
    }
    puts "$added skew buffers at the metadata stages"
}

# Useful skew for the ECO revision's runs
# In the ECO revision the md pins of links 5 to 7 are five or six slices south of their
# stages, and the ECO may not touch the clock. With the tree of run t86 these stages'
# registers came about 48 ps before the mean of the block's registers, from which flat
# timing counts the port budgets, and the ECO revision missed setup there by 33.6 ps
# (run e38), while the stages' outputs to the slices kept over 360 ps. So each leaf net of
# these stages' data registers gets the delay cell whose added clock delay at SS comes
# nearest to TOP_STAGE_ECO_SKEW_PS. Their inputs from the mouth keep over 40 ps of hold at
# FF in the base, and hold repair follows.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

proc skew_eco_stages {} {
    set added 0
    set joined 0
    foreach link $::env(TOP_STAGE_ECO_SKEW_LINKS) {
        set registers [get_cells -quiet [list gen_port\\\[$link\\\].u_md_stage.main_data_n* gen_port\\\[$link\\\].u_md_stage.skid_data_n*]]
        if {![llength $registers]} { error "no data registers at link $link's stage" }
        set leaves [dict create]
        foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
        set small {}
        set buffers {}
        foreach {net pins} $leaves {
            if {[string match md*_skew* $net]} continue
            if {[llength $pins] < $::env(TOP_STAGE_ECO_SKEW_MIN_REGISTERS)} {
                lappend small $pins
                continue
            }
            set before [mean_arrival $pins]
            set best {}
            set best_error Inf
            foreach cell $::env(TOP_STAGE_SKEW_CELLS) {
                set after [trial_delay_cell $cell $pins md${link}_eco_trial {mean_arrival $pins}]
                set error [expr {abs($after - $before - $::env(TOP_STAGE_ECO_SKEW_PS))}]
                if {$error < $best_error} {
                    set best $cell
                    set best_error $error
                }
            }
            insert_buffer -buffer_cell $best -load_pins $pins -buffer_name md${link}_skew -net_name md${link}_skew
            lappend buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
            puts [format "link %d leaf %s: clock %.1f to %.1f ps, %s" $link $net $before [mean_arrival $pins] $best]
            incr added
        }

        # A buffer on a leaf with only a few of these registers delayed them by about half
        # as much in flat timing as the estimate here said (run e39), so those registers
        # join the nearest skew buffer's net instead.
        if {![llength $buffers] && [llength $small]} { error "no skew buffer at link $link's stage for its small leaves" }
        foreach pins $small {
            foreach pin $pins {
                set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
                if {$iterm eq "NULL"} { error "no pin [get_full_name $pin] in the database" }
                set inst [$iterm getInst]
                lassign [$inst getLocation] x y
                set nearest ""
                set nearest_distance Inf
                foreach buffer $buffers {
                    lassign [[[ord::get_db_block] findInst [get_full_name $buffer]] getLocation] bx by
                    set distance [expr {abs($bx - $x) + abs($by - $y)}]
                    if {$distance < $nearest_distance} {
                        set nearest $buffer
                        set nearest_distance $distance
                    }
                }
                set target [[[[ord::get_db_block] findInst [get_full_name $nearest]] findITerm Y] getNet]
                $iterm disconnect
                $iterm connect $target
                incr joined
            }
        }
    }
    puts "$added skew buffers for the ECO revision's runs, $joined registers of small leaves joined them"
}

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

# Port buffers of the top's scan inputs
# The top's own chains were stitched after the ports were buffered, so their scan inputs
# reach their first registers unbuffered unless repair happens to buffer them. In run t89
# scan_in[12] was left so, and sign-off's electrical check failed. They get their buffer
# here rather than at the stitch, where five more cells moved the clock tree (run t90).
set scan_port_buffers 0
foreach port [get_ports scan_in*] {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend loads $pin }
    }
    if {![llength $loads]} continue
    set name [string map {[ _ ] {}} [get_full_name $port]]_buffer
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -buffer_name $name -net_name ${name}_out
    incr scan_port_buffers
}
puts "$scan_port_buffers scan input ports buffered"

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
        skew_stages
        skew_eco_stages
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
