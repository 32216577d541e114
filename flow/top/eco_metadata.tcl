# ECO revision on the routed top: metadata pins on the south edge

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_db $::env(TOP_ECO_START)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Starting cells, taps and fill aside
proc is_physical {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]}
}
set start [dict create]
foreach inst [$block getInsts] {
    if {[is_physical $inst] || [[$inst getMaster] isBlock]} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The base keeps its spine's wires from repair. Here they are edited, while the clock
# tree, the registers and the slices stay as they are.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![llength [$net getBTerms]]} { $net setDoNotTouch 0 }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { [$term getInst] setDoNotTouch 1 }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { $inst setDoNotTouch 1 }
}

remove_fillers
global_route -start_incremental
foreach old [glob -nocomplain $out_dir/reports/eco_drc*.rpt] { file delete $old }

# Base repeaters out
# The base's turn and crossing repeaters carry each link from its west pin to its stage.
# From the south edge a link runs straight north, so they are taken out and each port
# buffer drives its stage again. Every net that loses or gains a pin is routed anew.
set touched_nets [dict create]
proc touch {net} { dict set ::touched_nets [$net getName] 1 }
proc is_turn {inst} { string match {md[0-7]_turn_*} [$inst getName] }

# A buffer goes, and its loads join its input's net, which is returned.
proc bypass_buffer {buffer} {
    set upstream [[$buffer findITerm A] getNet]
    set downstream [[$buffer findITerm Y] getNet]
    foreach load [$downstream getITerms] {
        if {[$load getInst] eq $buffer} continue
        set kept [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $upstream
        [$load getInst] setDoNotTouch $kept
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $downstream
    return $upstream
}

# The base's hold, slew and timing buffers on an md input served its short run from the
# mouth. Every link whose ECO run needs a repeater is long enough without them: on link 7
# they took 157 ps (run e08).
proc is_spare_buffer {inst link} {
    expr {[lindex $::env(TOP_MD_STAGE_CHANNELS) $link] >= 2 && [regexp {^(hold|load_slew|rebuffer)\d+$} [$inst getName]]
          && [regexp {^BUF} [[$inst getMaster] getName]]}
}

set metadata {}
foreach term [$block getBTerms] {
    if {[regexp {^md\d_} [$term getName]]} { lappend metadata [$term getName] }
}
set removed 0
foreach name $metadata {
    set term [$block findBTerm $name]
    foreach pin [[$term getNet] getITerms] {
        set buffer [$pin getInst]
        regexp {^md(\d)_} $name -> link
        if {[$term getIoType] eq "INPUT"} {
            set net [[$buffer findITerm Y] getNet]
            while 1 {
                set turns [lmap load [$net getITerms] {
                    set inst [$load getInst]
                    expr {[is_turn $inst] || [is_spare_buffer $inst $link] ? $inst : [continue]}
                }]
                if {![llength $turns]} break
                foreach turn $turns {
                    bypass_buffer $turn
                    incr removed
                }
            }
            touch $net
        } else {
            set input [$buffer findITerm A]
            while {[set driver_net [$input getNet]] ne "NULL"} {
                set turn ""
                foreach other [$driver_net getITerms] {
                    if {[$other isOutputSignal] && [is_turn [$other getInst]]} { set turn [$other getInst] }
                }
                if {$turn eq ""} break
                set upstream [[$turn findITerm A] getNet]
                set kept [$buffer isDoNotTouch]
                $buffer setDoNotTouch 0
                $input disconnect
                odb::dbInst_destroy $turn
                odb::dbNet_destroy $driver_net
                $input connect $upstream
                $buffer setDoNotTouch $kept
                incr removed
            }
            touch [$input getNet]
        }
    }
    touch [$term getNet]
}
puts "$removed turn repeaters and buffers taken out"

# Hold buffers in front of a stage register held the base's md input on its short run
# from the mouth. On the long ECO runs they only cost setup (a 27 ps buffer behind link
# 6's main register select in run e09), so they go. The register's other inputs come from
# the stage itself.
set stage_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^gen_port\[(\d)\]\.u_md_stage\.(main_data_n|skid_data_n|main_valid|skid_valid|ready_q)} \
            [string map {\\ {}} [$inst getName]] -> link]} continue
    if {[lindex $::env(TOP_MD_STAGE_CHANNELS) $link] >= 2} { lappend stage_registers $inst }
}
set stripped 0
foreach inst $stage_registers {
    set data [$inst findITerm D]
    while 1 {
        set driver ""
        foreach term [[$data getNet] getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {^hold\d+$} [$driver getName]] || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        touch [bypass_buffer $driver]
        incr stripped
    }
}
puts "$stripped hold buffers in front of the stages' registers taken out"

# Pins on the south edge
# The pins keep the order of the cells that their port buffers serve, from west to east,
# and spread over the whole edge, so that the runs north share the M7 tracks over the
# slices evenly and each jogs to its register in the stage's channel. Placed nearest their
# registers instead, the runs crowded x 60 to 140 um and detailed route left 1,875 M7
# shorts over slice 1. Slots are two tracks apart.
proc far_ends {term} {
    set ends {}
    foreach pin [[$term getNet] getITerms] {
        set buffer [$pin getInst]
        set side [expr {[$term getIoType] eq "INPUT" ? "Y" : "A"}]
        foreach other [[[$buffer findITerm $side] getNet] getITerms] {
            if {[$other getInst] ne $buffer} { lappend ends $other }
        }
    }
    return $ends
}
proc mean_x {terms} {
    set xs [lmap term $terms { lindex [[$term getInst] getLocation] 0 }]
    expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : 0}
}
set targets [lmap name $metadata { list $name [mean_x [far_ends [$block findBTerm $name]]] }]
set die [$block getDieArea]
set slot_pitch 0.096
set first_slot [expr {int(ceil(([$die xMin] / double($dbu) + 2.0) / $slot_pitch))}]
set last_slot [expr {int(floor(([$die xMax] / double($dbu) - 2.0) / $slot_pitch))}]

set taken {}
set rank 0
set slot_step [expr {double($last_slot - $first_slot) / max(1, [llength $targets] - 1)}]
foreach entry [lsort -real -index 1 $targets] {
    set want [expr {$first_slot + int(round($rank * $slot_step))}]
    incr rank
    set slot ""
    for {set step 0} {$slot eq ""} {incr step} {
        foreach candidate [list [expr {$want + $step}] [expr {$want - $step}]] {
            if {$candidate >= $first_slot && $candidate <= $last_slot && ![dict exists $taken $candidate]} {
                set slot $candidate
                break
            }
        }
    }
    dict set taken $slot 1
    place_pin -pin_name [lindex $entry 0] -layer M5 -location [list [expr {$slot * $slot_pitch + 0.012}] 0.042] \
        -pin_size {0.024 0.084}
}

# Port buffers into channel 0
set slices [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list $inst [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set core [$block getCoreArea]
set channel_middle(S) [expr {([$core yMin] + [lindex $slices 0 1]) / 2}]
for {set n 0} {$n < 8} {incr n} {
    set north [expr {$n < 7 ? [lindex $slices [expr {$n + 1}] 1] : [$core yMax]}]
    set channel_middle($n) [expr {([lindex $slices $n 2] + $north) / 2}]
}
# A link whose stage lies two channels or more north gets its port buffers in SLVT, as
# its repeaters below.
proc fast_master {master} {
    set fast [[ord::get_db] findMaster [regsub {_R$} [$master getName] _SL]]
    expr {$fast eq "NULL" ? $master : $fast}
}
# The port buffers stand in channel 0 rather than under their pins in channel S, so that
# the driver outside takes each run's first 106 um. Sign-off extracts a run's step as one
# resistor with its capacitance at the far end, and there a repeater's 212 um step took 138
# to 153 ps against 40 ps for a 106 um step (run e21).
set moved_buffers {}
foreach name $metadata {
    regexp {^md(\d)_} $name -> link
    set term [$block findBTerm $name]
    foreach pin [[$term getNet] getITerms] {
        set buffer [$pin getInst]
        $buffer setPlacementStatus PLACED
        $buffer setLocation [[$term getBBox] xMin] [expr {$channel_middle(0) / $row_height * $row_height}]
        if {[lindex $::env(TOP_MD_STAGE_CHANNELS) $link] >= 2} {
            set kept [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
            $buffer swapMaster [fast_master [$buffer getMaster]]
            $buffer setDoNotTouch $kept
        }
        lappend moved_buffers $buffer
    }
}

# Repeaters on the way north
# A repeater can stand only in a channel. Sign-off extracts a run's step as one resistor
# with its capacitance at the far end, where a 212 um step took 138 to 153 ps against 40 ps
# for a 106 um step (run e21), so every bit gets one in each channel south of its stage's
# channel: 0, 0, 1, 2, 3, 4, 5 and 5 for links 0 to 7. Steps of two channels on the inputs
# (one in each odd channel) kept the ECO inside the 12% of the top of release 1.0; the top
# laid out again since has 52,395 instances, and the 6,287 allowed take every channel.
# The repeaters are SLVT, since the runs to channel 6 have no slack to spare (run e08).
# On link 6's routed runs BUFx12f took 11 ps off the spine's BUFx16f, and BUFx24, BUFx10
# and BUFx8 were 19 to 39 ps slower (run e17).
set repeater_master [$db findMaster $::env(TOP_ECO_REPEATER)]
if {$repeater_master eq "NULL"} { error "no cell $::env(TOP_ECO_REPEATER)" }
set repeaters {}

proc add_eco_repeater {net loads x y name} {
    set output [add_repeater $net $loads $x $y $name]
    touch $net
    touch $output
    return $output
}
foreach name $metadata {
    regexp {^md(\d)_} $name -> link
    set stage [lindex $::env(TOP_MD_STAGE_CHANNELS) $link]
    set term [$block findBTerm $name]
    set channels {}
    for {set channel 1} {$channel < $stage} {incr channel} { lappend channels $channel }
    if {![llength $channels]} continue
    set pins [[$term getNet] getITerms]
    # The reserved bits of md data are read by nothing and have no buffer.
    if {![llength $pins]} continue
    if {[llength $pins] > 1} { error "$name has [llength $pins] port buffers" }
    set buffer [[lindex $pins 0] getInst]
    set x [lindex [$buffer getLocation] 0]
    if {[$term getIoType] eq "INPUT"} {
        set net [[$buffer findITerm Y] getNet]
        set loads [lmap other [$net getITerms] { expr {[$other getInst] ne $buffer ? $other : [continue]} }]
    } else {
        set net [[$buffer findITerm A] getNet]
        set loads [list [$buffer findITerm A]]
        set channels [lreverse $channels]

        # An output run that the stage's own logic drives starts with a repeater beside
        # that cell, as the base's runs from a mouth do. Links 3 and 4 have none in the
        # base, since their stages sit at their mouths, and in run e43 a stage inverter
        # drove the wire to link 3's first repeater at 0.42 ns of slew in sign-off.
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver ne "" && ![regexp {^BUF} [[$driver getMaster] getName]]} {
            lassign [$driver getLocation] start_x start_y
            set net [add_eco_repeater $net $loads $start_x $start_y md${link}_start_[$buffer getId]]
        }
    }
    set index 0
    foreach channel $channels {
        set net [add_eco_repeater $net $loads $x $channel_middle($channel) md${link}_north_[incr index]_[$buffer getId]]
    }
}
puts "[llength $moved_buffers] port buffers moved, [llength $repeaters] repeaters added"

# The repeater that starts each ready and link run beside its stage goes to SLVT too.
set fast_starts 0
foreach inst [$block getInsts] {
    if {![regexp {^md(\d)_out_} [$inst getName] -> link]} continue
    if {[lindex $::env(TOP_MD_STAGE_CHANNELS) $link] < 2} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [fast_master [$inst getMaster]]
    $inst setDoNotTouch $kept
    incr fast_starts
}
puts "$fast_starts output run starts in SLVT"

# Only the new and moved cells are placed; everything else stays locked.
set placed_here [dict create]
foreach inst [concat $moved_buffers $repeaters] { dict set placed_here [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed_here [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt

# Hold on the short runs
# Links 0 and 1 now run about one slice from their pins, where the base's runs came down
# from a mouth channel, and link 0's inputs missed hold at FF by 33.4 ps (run e09). This
# session loads both corners, and hold is repaired on the md input runs of links whose
# stage lies in channel 0 or 1: every other net is kept from the repair. Its port budgets
# count from a register chosen for both corners, so the margin covers the difference to
# each corner alone. With every md input run open to it, repair put 1,023 buffers on them,
# also on the long runs, and the ECO went over its allowance (run e11). On the packet
# ready inputs as well, it cost them 35 to 42 ps of setup (run e17).
proc input_runs {} {
    set runs {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {![regexp {^md(\d)_} [$term getName] -> link] || [$term getIoType] ne "INPUT"} continue
        if {[lindex $::env(TOP_MD_STAGE_CHANNELS) $link] >= 2} continue
        foreach pin [[$term getNet] getITerms] {
            set net [[[$pin getInst] findITerm Y] getNet]
            while {$net ne "NULL"} {
                lappend runs $net
                set next "NULL"
                foreach load [$net getITerms] {
                    if {[string match {md[0-7]_north_*} [[$load getInst] getName]] && [$load isInputSignal]} {
                        set next [[[$load getInst] findITerm Y] getNet]
                    }
                }
                set net $next
            }
        }
    }
    return $runs
}
set runs [dict create]
foreach net [input_runs] { dict set runs [$net getName] 1 }

# The hold buffers taken out in front of the stage registers also held each stage's path
# from its skid register to its main register, whose clocks can come from far apart in the
# tree: 61.6 ps at FF in link 2 of run t70, where that path then missed hold by 7.5 ps at
# sign-off (run e29). The nets out of the skid registers are open to the repair too, so
# that its buffers go on that side of the select, off the md run.
foreach inst $stage_registers {
    if {![string match *skid_* [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { dict set runs [[$term getNet] getName] 1 }
    }
}
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial] || [dict exists $runs [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
estimate_parasitics -global_routing
global_route -start_incremental
# The ECO's allowance is short, so this repair uses only the kit's two slowest hold buffers,
# each worth several small buffers. With the smallest one free as well it took 645
# instances (run e27), with these two 367 (run e28).
set hold_cells [get_lib_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set plain_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}]
unset_dont_use $hold_cells
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set_dont_use $hold_cells
unset_dont_use $plain_buffers

# Hold on the packet ready inputs
# The slice's ECO speeds up its ready path, so its view asks about 72 ps of hold at
# pkt_out_ready at FF, where the base's asks 37 ps. In run e43 pkt_out1_ready then missed
# hold at FF by 4.6 ps in sign-off, while this session read about 15 ps more. The slow hold
# buffers above would cost these inputs 35 to 42 ps of setup (run e17), so a ready input
# that reads under TOP_ECO_READY_HOLD_PS here gets one small buffer beside its slice pin.
set ready_buffers 0
for {set n 0} {$n < 8} {incr n} {
    set pin [get_pins u_slice_$n/pkt_out_ready]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $::env(TOP_ECO_READY_HOLD_PS)} continue
    set old_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set slice [$block findInst u_slice_$n]
    set kept [$old_net isDoNotTouch]
    $slice setDoNotTouch 0
    $old_net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name pkt_out${n}_ready_hold \
        -net_name pkt_out${n}_ready_hold
    $old_net setDoNotTouch $kept
    $slice setDoNotTouch 1
    touch $old_net
    touch [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
    puts [format "pkt_out%d_ready: hold %.1f ps, one buffer at the slice pin" $n $slack]
    incr ready_buffers
}
puts "$ready_buffers packet ready inputs buffered for hold"
detailed_placement
global_route -end_incremental
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $held { $net setDoNotTouch 0 }

set route_options {}
run_hook top_route_options
source [file dirname [info script]]/clean_route.tcl
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1 {*}$route_options
clean_route $out_dir/reports/eco_drc.rpt eco_drc

# The last round's report holds what the route leaves.
set last_report $out_dir/reports/eco_drc.rpt
for {set round 1} {$round <= 6} {incr round} {
    if {[file exists $out_dir/reports/eco_drc_$round.rpt]} { set last_report $out_dir/reports/eco_drc_$round.rpt }
}

# Shorts between two runs on one track across a whole slice came back with every seed
# (ECO runs e04 and e06). The driver of the second run of each such pair, a moved port
# buffer or a new repeater, steps 1 um east, and both runs route again.
proc shorted_pairs {report} {
    set pairs {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*srcs:} $line]} continue
        set nets [lmap {all net} [regexp -all -inline {net:(\S+)} $line] { set net }]
        if {[llength $nets] == 2 && "VDD" ni $nets && "VSS" ni $nets} { lappend pairs $nets }
    }
    close $channel
    return [lsort -unique $pairs]
}
for {set step 1} {$step <= 3} {incr step} {
    set pairs [shorted_pairs $last_report]
    if {![llength $pairs]} break
    set nudged {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach pair $pairs {
        set net [$block findNet [lindex $pair 1]]
        if {$net eq "NULL"} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![dict exists $placed_here [$driver getName]]} continue
        lassign [$driver getLocation] x y
        $driver setPlacementStatus PLACED
        $driver setLocation [expr {$x + $dbu}] $y
        lappend nudged $driver
    }
    if {![llength $nudged]} break
    puts "nudge $step: [llength $nudged] drivers of shorted runs moved east"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -start_incremental
    foreach driver $nudged {
        foreach term [$driver getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    set last_report $out_dir/reports/eco_drc_nudge_$step.rpt
    detailed_route -output_drc $last_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
set channel [open $last_report]
set route_violations [regexp -all {violation type:} [read $channel]]
close $channel

filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# Counts against the start: added, resized and moved cells, taps and fill aside. A cell
# that is both moved and resized is one touched instance.
set added 0
set resized 0
set moved 0
set kept 0
set touched 0
foreach inst [$block getInsts] {
    if {[is_physical $inst] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr added
        incr touched
        continue
    }
    lassign [dict get $start $name] master location orient
    set changed 0
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        set changed 1
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        set changed 1
    }
    incr touched $changed
    incr kept
}
set removed_cells [expr {[dict size $start] - $kept}]
set allowed [expr {int(0.12 * [dict size $start])}]
set report [open $out_dir/reports/eco_route_counts.txt w]
puts $report "start_instances [dict size $start]"
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "cells_removed $removed_cells"
puts $report "touched $touched"
puts $report "allowed $allowed"
puts $report "route_violations $route_violations"
close $report
if {$touched > $allowed} { error "the ECO touches $touched instances, over the $allowed allowed" }

save_stage 6_route
if {$route_violations > 0} { error "the ECO's route leaves $route_violations violations ([file tail $last_report])" }
