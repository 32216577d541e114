# Useful skew at the metadata stages
# The ECO revision brings every link's inputs in from the south edge, up to about 430 um
# to channel 3, and may change no clock. So the base clocks each stage's input registers
# (data, valid and ready) no earlier than TOP_STAGE_EARLY_PS, one figure a link, ahead of
# the mean arrival that the port budgets count from, and none later than TOP_STAGE_LATE_PS
# after it. The link flop only drives its pin and stays where the tree puts it. Delay cells go on the registers' leaf nets, one leaf at a
# time. The stages hold over half of the top's registers, so moving them moves the mean
# as well, and the pass repeats until no leaf is early.

# Midway between the early and the late arrival, as the mean that the budgets count from
proc clock_pin_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clk_core arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc stage_leaves {link} {
    set registers [get_cells -quiet [list gen_port\\\[$link\\\].u_md_stage.main_data_n* gen_port\\\[$link\\\].u_md_stage.skid_data_n* \
        gen_port\\\[$link\\\].u_md_stage.main_valid* gen_port\\\[$link\\\].u_md_stage.skid_valid* \
        gen_port\\\[$link\\\].u_md_stage.ready_q*]]
    if {[llength $registers] != 355} { error "link $link's stage has [llength $registers] input registers, not 355" }
    set leaves [dict create]
    foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    return $leaves
}

proc leaf_arrival {pins} {
    tcl::mathfunc::min {*}[lmap pin $pins { clock_pin_arrival [get_full_name $pin] slow }]
}

proc delay_leaf {link pins cell} {
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name md${link}_skew -net_name md${link}_skew
}

# The delay cell that drives the leaf's registers now. remove_buffers without a name takes
# every buffer of the design, so an unexpected driver stops the step.
proc leaf_driver {link pins} {
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]
    if {![string match md${link}_skew* $driver]} { error "leaf of link $link is driven by $driver, not by a delay cell" }
    return $driver
}

proc skew_stages {report_name} {
    set cells $::env(TOP_STAGE_SKEW_CELLS)
    if {![llength $cells]} { error "no delay cells for the stages' skew" }
    # The cells are listed from the least delay to the most.
    set slowest [lindex $cells end]
    set report [open $::out_dir/reports/$report_name w]
    set total 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set mean [mean_clock_arrival clk_core slow]
        puts $report [format "pass %d: mean arrival %.1f ps at SS" $pass $mean]
        set added 0
        for {set link 0} {$link < 8} {incr link} {
            set floor [expr {$mean - [lindex $::env(TOP_STAGE_EARLY_PS) $link]}]
            dict for {net pins} [stage_leaves $link] {
                set before [leaf_arrival $pins]
                set arrival $before
                set steps 0
                # Whole steps of the slowest cell, then the cell that lands nearest above the
                # floor. A step that would pass the late limit is not taken.
                set ceiling [expr {$mean + $::env(TOP_STAGE_LATE_PS)}]
                while {$arrival < $floor && $steps < 8} {
                    delay_leaf $link $pins $slowest
                    if {[leaf_arrival $pins] > $ceiling} {
                        remove_buffers [leaf_driver $link $pins]
                        break
                    }
                    incr steps
                    set arrival [leaf_arrival $pins]
                    if {$arrival >= $floor} {
                        set trials {}
                        foreach cell $cells {
                            if {$cell eq $slowest} continue
                            set buffer [leaf_driver $link $pins]
                            replace_cell $buffer $cell
                            set trial [leaf_arrival $pins]
                            if {$trial >= $floor && $trial <= $ceiling} { lappend trials [list $trial $cell] }
                            replace_cell $buffer $slowest
                        }
                        if {[llength $trials]} {
                            lassign [lindex [lsort -real -index 0 $trials] 0] arrival cell
                            replace_cell [leaf_driver $link $pins] $cell
                        }
                    }
                }
                if {$steps} {
                    puts $report [format "link %d leaf %s: %.1f to %.1f ps, floor %.1f, %d cells" \
                        $link $net $before $arrival $floor $steps]
                    incr added $steps
                }
            }
        }
        incr total $added
        puts $report "pass $pass: $added delay cells"
        if {!$added} break
    }
    set mean [mean_clock_arrival clk_core slow]
    for {set link 0} {$link < 8} {incr link} {
        set arrivals {}
        dict for {net pins} [stage_leaves $link] { lappend arrivals [leaf_arrival $pins] }
        puts $report [format "link %d: input registers %.1f to %.1f ps, %.1f to %.1f ps from the mean %.1f" $link \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $mean]
    }
    puts $report "delay cells $total"
    puts $report "end of report"
    close $report
    puts "$total delay cells at the metadata stages"
}
