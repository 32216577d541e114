# Top placement with ideal clocks

source [file dirname [info script]]/common.tcl
load_stage 2_pdn
source $platform/setRC.tcl
# The kit's wire values are fitted to blocks of short M2 and M3 wires. The top's long nets
# run on M4 across the channels and on M7 over the slices, so its estimates take those.
set_wire_rc -signal -layers {M4 M7}
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# They are kept through every repair, because the ECO revision counts on moving the
# metadata port buffers with their pins and nothing else.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
set port_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend port_buffers [$inst getName] }
}

# Metadata port buffers stand at their pins and drive the run to the link's turn.
set metadata_buffers {}
foreach term [$block getBTerms] {
    if {![regexp {^md(\d)_} [$term getName] -> link]} continue
    foreach pin [[$term getNet] getITerms] {
        replace_cell [[$pin getInst] getName] $::env(TOP_SPINE_REPEATER)
        lappend metadata_buffers [list [$pin getInst] $term $link]
    }
    set_dont_touch [[$term getNet] getName]
}
set_dont_touch $port_buffers
puts "[llength $port_buffers] port buffers, [llength $metadata_buffers] of them on metadata pins"

# Global placement inside the fences
# The hook turns off repair against crosstalk for this and every later step. Without it
# repair buffers every net into or over a slice (about 18,000 buffers after global route),
# which no sign-off limit asks for and which the channels cannot route.
run_hook top_place
# Placement adds no buffers of its own, so that the spine below finds each link's real loads.
global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0
source [file dirname [info script]]/scan_stitch.tcl
detailed_placement

# The fences have done their job once every unit is legal in its channel. Taking them off
# lets repair buffers land in any free row, and the placed cells stay where they are.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# Metadata spine
# Each link's port buffers stand at their pins, which sit at the mouths of channels 2 to 5,
# two links to a mouth. Every bit then gets a repeater where it turns from its pin's
# channel onto M7, straight over the cells that it serves in its stage, and one in each
# channel that it crosses on the way to its stage. Runs over a
# slice can only be buffered in the channels, and repair on its own puts small cells on
# them wherever rows happen to be free.
set slice_boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$inst getName] [$box yMin] [$box yMax]
}]]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set n 0} {$n < 8} {incr n} {
    set north [expr {$n < 7 ? [lindex $slice_boxes [expr {$n + 1}] 1] : [$core yMax]}]
    set channel_middle($n) [expr {([lindex $slice_boxes $n 2] + $north) / 2}]
}
# Port buffers go into the mouth's channel just east of the strip, which the packet ports
# already fill: 388 buffers in the strip at one mouth did not route (run t14).
set port_buffer_inset [expr {4 * $dbu}]
set slice_west [[[$block findInst u_slice_0] getBBox] xMin]
set slice_east [[[$block findInst u_slice_0] getBBox] xMax]
set strip_keepout [expr {8 * $dbu}]

set db [ord::get_db]
set repeater_master [$db findMaster $::env(TOP_SPINE_REPEATER)]
set repeaters {}
proc mean_x {terms} {
    set xs [lmap term $terms { lindex [[$term getInst] getLocation] 0 }]
    expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : ""}
}

# Repeater rows
# Several kinds of run turn in one channel. In one row, legalizing moved repeaters up to
# 8 um off their columns, and the detours broke the slew limit (run t18), so each kind
# takes a row of its own, two rows apart. The narrowest channel has 36 rows.
set lanes {md0_turn -6 md1_turn -4 md2_turn -6 md3_turn -4 md4_turn -6 md5_turn -4 md6_turn -2 md7_turn 0 ts_slices 8 ts_south -10}
proc lane_y {channel kind} {
    global channel_middle lanes row_height
    expr {$channel_middle($channel) + [dict get $lanes $kind] * $row_height}
}

# channels from the pins' mouth to the stage, the mouth first
proc link_channels {link} {
    set mouth [expr {2 + $link / 2}]
    set stage [lindex $::env(TOP_MD_STAGE_CHANNELS) $link]
    set channels {}
    for {set channel $mouth} {$channel != $stage} {incr channel [expr {$stage < $mouth ? -1 : 1}]} {
        lappend channels $channel
    }
    return $channels
}

# A run along the mouth's channel longer than this gets a repeater halfway.
set longest_turn_run [expr {round(80.0 * $dbu)}]
foreach entry $metadata_buffers {
    lassign $entry buffer term link
    set pin_y [[[lindex [$term getBPins] 0] getBBox] yMin]
    $buffer setLocation [expr {$slice_west + $port_buffer_inset}] [expr {$pin_y / $row_height * $row_height}]
    $buffer setPlacementStatus PLACED
    set channels [link_channels $link]
    if {[$term getIoType] eq "INPUT"} {
        set net [[$buffer findITerm Y] getNet]
        set loads [lmap other [$net getITerms] { if {[$other getInst] eq $buffer} continue; set other }]
        set x [mean_x $loads]
    } else {
        set net [[$buffer findITerm A] getNet]
        set loads [list [$buffer findITerm A]]
        set drivers [lmap other [$net getITerms] { if {[$other getInst] eq $buffer} continue; set other }]
        set x [mean_x $drivers]
        set channels [lreverse $channels]
        # The stage's own cell drove the climb out of its channel through two small repair
        # buffers (md7_ready, -7.0 ps at SS, run t26), so an output starts with a repeater
        # beside its driver.
        if {$x ne "" && [llength $channels]} {
            set driver_y [lindex [[[lindex $drivers 0] getInst] getLocation] 1]
            set net [add_repeater $net $loads $x $driver_y md${link}_out_[$buffer getId]]
        }
    }
    if {$x eq "" || ![llength $channels]} continue
    # Runs climb over the slices on M7, never in the strips, which the packet ports fill.
    set x [expr {max($x, $slice_west + $strip_keepout)}]
    set x [expr {min($x, $slice_east - $strip_keepout)}]
    set xs [lrepeat [llength $channels] $x]
    set buffer_x [lindex [$buffer getLocation] 0]
    if {$x - $buffer_x > $longest_turn_run} {
        set mouth [lindex $channels [expr {[$term getIoType] eq "INPUT" ? 0 : [llength $channels] - 1}]]
        set middle_x [expr {($buffer_x + $x) / 2}]
        if {[$term getIoType] eq "INPUT"} {
            set channels [linsert $channels 0 $mouth]
            set xs [linsert $xs 0 $middle_x]
        } else {
            lappend channels $mouth
            lappend xs $middle_x
        }
    }
    set index 0
    foreach channel $channels x $xs {
        set net [add_repeater $net $loads $x [lane_y $channel md${link}_turn] md${link}_turn_[incr index]_[$buffer getId]]
    }
}

# Timestamp run to channel 2
# The timestamp and configuration registers in the north channel feed the spine's south
# registers in channel 2, five slices down. Repair alone buffered that run with small
# inverters (-29.6 ps at SS in sign-off, run t28), so each bit gets a repeater in the north
# channel and in every channel that it crosses. The 112 runs are spread over x 112 to 187
# um, in the order of their registers, east of the metadata runs over the slices. Spread
# over x 70 to 190 um they shared a metadata link's column, whose inputs fell from -2.0 to
# -37.9 ps (run t31).
set south_flops {}
set north_edge [lindex $slice_boxes 7 2]
foreach inst [$block getInsts] {
    if {![string match "u_ts_spine.south_*" [string map {\\ {}} [$inst getName]]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set from_north 0
    foreach term [[$data getNet] getITerms] {
        if {[$term isOutputSignal] && [lindex [[$term getInst] getLocation] 1] > $north_edge} { set from_north 1 }
    }
    if {$from_north} { lappend south_flops [list $inst [lindex [$inst getLocation] 0]] }
}
set south_flops [lsort -integer -index 1 $south_flops]
set spread_west [expr {$slice_west + round(100.0 * $dbu)}]
set spread [expr {round(75.0 * $dbu)}]
set index 0
foreach entry $south_flops {
    set flop [lindex $entry 0]
    set x [expr {$spread_west + round(($index + 0.5) * $spread / [llength $south_flops])}]
    set net [[$flop findITerm D] getNet]
    set step 0
    foreach channel {7 6 5 4 3} {
        set net [add_repeater $net [list [$flop findITerm D]] $x [lane_y $channel ts_south] ts_south_[incr step]_[$flop getId]]
    }
    incr index
}
puts "[llength $south_flops] timestamp runs to channel 2"

# Timestamp runs on to the far slices
# The spine's north registers in channel 5 reach slices 6 and 7, and its south ones in
# channel 2 slices 1 and 0. Repair alone buffered the run over two slices with small
# inverters (slew 0.20 ns, -47.7 ps to slice 7, run t24), so each bit gets a repeater
# under the near slice's pin.
foreach pair {{6 7} {1 0}} {
    set near [$block findInst u_slice_[lindex $pair 0]]
    set far [$block findInst u_slice_[lindex $pair 1]]
    foreach pin [$near getITerms] {
        set name [[$pin getMTerm] getName]
        if {![regexp {^(ts_ns|cfg_node_id|cfg_udp_port)\[} $name]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        lassign [$pin getAvgXY] found x pin_y
        add_repeater $net [list $pin [$far findITerm $name]] $x [lane_y [lindex $pair 0] ts_slices] ts_slices_[lindex $pair 0]_[$pin getId]
    }
}

detailed_placement
foreach entry $metadata_buffers { [lindex $entry 0] setPlacementStatus FIRM }
foreach repeater $repeaters { $repeater setPlacementStatus FIRM }

# Repair would split each run again with small buffers for its length, so the wires between
# port buffers, repeaters and slice pins are kept as they stand; the cells may still be sized.
set spine_cells [dict create]
foreach cell [concat $repeaters [lmap entry $metadata_buffers {lindex $entry 0}]] { dict set spine_cells [$cell getName] 1 }
set kept_nets 0
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [[$term getInst] getName] } else { lappend loads $term }
    }
    if {![dict exists $spine_cells $driver] || ![llength $loads]} continue
    set ends_in_spine 1
    foreach load $loads {
        set name [[$load getInst] getName]
        if {![dict exists $spine_cells $name] && ![string match u_slice_* $name]} { set ends_in_spine 0 }
    }
    if {$ends_in_spine} {
        set_dont_touch [$net getName]
        incr kept_nets
    }
}
puts "$kept_nets spine nets kept from repair"
puts "[llength $metadata_buffers] metadata port buffers at their pins, [llength $repeaters] spine repeaters"

# Repair
estimate_parasitics -placement
repair_design

# This repair builds the scan_en tree for the slew limit alone, and five of its nets took 65
# loads (run t41), where the scan check allows 64. Each such net gives the western half of
# its loads to a new buffer of its driver's size. A fanout limit on the whole design instead
# buffered 1,268 other nets and left 83 shorts after detailed route (run t42).
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set split_nets 0
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    set net [lindex $enable_nets $index]
    set loads {}
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst]; continue }
        lappend loads [list $term [lindex [[$term getInst] getLocation] 0]]
        set master [[$term getInst] getMaster]
        if {[regexp {^BUF} [$master getName]] && [$term getMTerm] eq [$master findMTerm A]} {
            lappend enable_nets [[[$term getInst] findITerm Y] getNet]
        }
    }
    if {[llength $loads] <= 64 || $driver eq ""} continue
    set loads [lsort -integer -index 1 $loads]
    set half [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set name scan_en_split_[incr split_nets]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    # The net must not share the buffer's name: sign-off's parasitics of such nets came out
    # partial (run t46).
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set ys {}
    foreach load $half {
        set term [lindex $load 0]
        lappend ys [lindex [[$term getInst] getLocation] 1]
        $term disconnect
        $term connect $output
    }
    set x [lindex $half [expr {[llength $half] / 2}] 1]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $row_height * $row_height}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts "$split_nets scan_en nets split"
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 400 -sort_by_slack -format end > $out_dir/reports/place_endpoints.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $out_dir/reports/place_setup.rpt
report_checks -path_delay min -sort_by_slack > $out_dir/reports/place_hold.rpt
report_tns > $out_dir/reports/place_summary.rpt
report_wns >> $out_dir/reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/reports/place_summary.rpt
with_output_to_variable setup_findings { check_setup -verbose }
set report [open $out_dir/reports/check_setup.rpt w]
puts $report $setup_findings
puts $report "end of report"
close $report

# Channel and strip use
set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set core [$block getCoreArea]
set areas {}
set low [$core yMin]
foreach name {S 0 1 2 3 4 5 6 7} slice [concat $slices [list [list [$core yMax] 0 0 0]]] {
    lappend areas "channel $name" [list [$core xMin] $low [$core xMax] [lindex $slice 0]]
    set low [lindex $slice 1]
}
set first [lindex $slices 0]
set last [lindex $slices end]
lappend areas "west strip" [list [$core xMin] [lindex $first 0] [lindex $first 2] [lindex $last 1]]
lappend areas "east strip" [list [lindex $first 3] [lindex $first 0] [$core xMax] [lindex $last 1]]

set counts [dict create]
foreach {name area} $areas { dict set counts "$name cells" 0; dict set counts "$name area" 0 }
set top_cells 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} {
        incr physical
    } else {
        incr top_cells
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name area} $areas {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict incr counts "$name cells"
            dict incr counts "$name area" [expr {[$master getWidth] * [$master getHeight]}]
            break
        }
    }
}
set report [open $out_dir/reports/place_use.rpt w]
puts $report [format "%-12s %8s %10s %10s %6s" area cells "cell um2" "area um2" use]
foreach {name area} $areas {
    lassign $area x0 y0 x1 y1
    set total [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    set used [expr {double([dict get $counts "$name area"]) / $dbu / $dbu}]
    puts $report [format "%-12s %8d %10.1f %10.1f %5.1f%%" $name [dict get $counts "$name cells"] $used $total [expr {100.0 * $used / $total}]]
}
puts $report "top instances (slices, taps and end caps aside): $top_cells"
puts $report "port buffers: [llength $port_buffers]"
puts $report "taps and end caps: $physical"
close $report

save_stage 3_place
