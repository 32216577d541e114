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
        replace_cell [[$pin getInst] getName] $::env(TOP_MD_REPEATER)
        lappend metadata_buffers [list [$pin getInst] $term $link]
    }
    set_dont_touch [[$term getNet] getName]
}
set_dont_touch $port_buffers
puts "[llength $port_buffers] port buffers, [llength $metadata_buffers] of them on metadata pins"

# Column geometry
set slice_boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$inst getName] [$box yMin] [$box yMax]
}]]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set n 0} {$n < 8} {incr n} {
    set north [expr {$n < 7 ? [lindex $slice_boxes [expr {$n + 1}] 1] : [$core yMax]}]
    set channel_middle($n) [expr {([lindex $slice_boxes $n 2] + $north) / 2}]
    set channel_floor($n) [lindex $slice_boxes $n 2]
}
set slice_west [[[$block findInst u_slice_0] getBBox] xMin]
set slice_east [[[$block findInst u_slice_0] getBBox] xMax]
set strip_keepout [expr {8 * $dbu}]

# Metadata tracks
# Every metadata wire has an M7 track of its own over the slices. Each bit has a group of
# 12 tracks, whose middle holds the slices' md pin for that bit. Link k's input takes
# track k of every group in both revisions, so that whichever links cross a slice share its
# tracks evenly. The runs up from the stages to their slices and the timestamp runs take
# tracks whose inputs cross other slices: link 0's input track carries the timestamp over
# slices 3 to 7, and the inputs of links 1 to 3 carry the runs up to slices 5, 7 and 6,
# while tracks 8 and 9 take the rest. Groups 0 and 2 serve the ready and valid runs, the
# link runs share group 1, and data bit b takes group b - 13.
set m7_pitch [expr {round(0.064 * $dbu)}]
set m7_offset [expr {round(0.016 * $dbu)}]
set slice_master [[$block findInst u_slice_0] getMaster]
set group_x [dict create]
foreach mterm [$slice_master getMTerms] {
    set name [$mterm getName]
    if {[regexp {^md_data\[(\d+)\]$} $name -> bit]} {
        if {$bit < 16} continue
        set group [expr {$bit - 13}]
    } elseif {$name eq "md_valid"} {
        set group 2
    } elseif {$name eq "md_ready"} {
        set group 0
    } else {
        continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set pin [expr {$slice_west + ([$box xMin] + [$box xMax]) / 2}]
    set track [expr {round(double($pin - $m7_offset) / $m7_pitch - 5.5)}]
    dict set group_x $group [expr {$m7_offset + $track * $m7_pitch}]
}
if {[dict size $group_x] != 178} { error "found [dict size $group_x] of the slice's 178 md pins" }
dict set group_x 1 [expr {[dict get $group_x 0] + 12 * $m7_pitch}]
set column_west [dict get $group_x 0]
set column_east [expr {[dict get $group_x 178] + 12 * $m7_pitch}]
# the track of each link's run up to its slice, links 1 to 7, and the slices it crosses:
# 1 {1}, 2 {2}, 3 {2 3}, 4 {3 4}, 5 {3 4 5}, 6 {4 5 6}, 7 {4 5 6 7}
set up_tracks {- 8 8 9 8 1 3 2}
proc column_x {link column} {
    global group_x m7_pitch
    expr {[dict get $group_x $column] + $link * $m7_pitch}
}
proc up_x {link column} {
    global group_x m7_pitch up_tracks
    expr {[dict get $group_x $column] + [lindex $up_tracks $link] * $m7_pitch}
}
proc link_stage {link} { lindex $::env(TOP_MD_STAGE_CHANNELS) $link }
proc stage_column {name} {
    if {[regexp {\.(main|skid)_data_n\[(\d+)\]} $name -> kind bit]} { return [expr {$bit - 13}] }
    if {[regexp {\.ready_q} $name]} { return 0 }
    if {[regexp {\.link\$} $name]} { return 1 }
    if {[regexp {\.(main|skid)_valid} $name]} { return 2 }
    return ""
}

# Stage registers in their columns
# Each stage's registers are placed over their columns in four rows near the channel's
# south edge, where the slice pins are, before global placement, so that the logic of
# each bit lands beside its register. The channel's second stage takes the next four
# rows, and taps are stepped over.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set stage_registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^gen_port\[(\d)\]\.u_md_stage\.} $name -> link]} continue
    if {![[$inst getMaster] isSequential]} continue
    set column [stage_column $name]
    if {$column eq ""} { error "no column for the stage register $name" }
    # The control flops drive the enables of all 352 data flops, so they stand in the
    # middle of the stage, and their own runs jog there from columns 0 to 2. At the west
    # end they crowded the mouth channels' turns (one gcell over at x 55 um, run t61).
    if {$column < 3} { set column 89 }
    dict lappend stage_registers $link [list $inst [column_x $link $column]]
}
set pinned {}
for {set link 0} {$link < 8} {incr link} {
    if {![dict exists $stage_registers $link]} { error "no registers found in link $link's stage" }
    set channel [link_stage $link]
    # the channel's first stage in rows 1 to 4, the second in rows 5 to 8
    set earlier [llength [lsearch -all [lrange $::env(TOP_MD_STAGE_CHANNELS) 0 [expr {$link - 1}]] $channel]]
    set first_row [expr {int(ceil(double($channel_floor($channel) + $dbu / 2) / $row_height)) + 1 + 4 * $earlier}]
    set cursors {}
    for {set row 0} {$row < 4} {incr row} { lappend cursors $column_west }
    foreach entry [lsort -integer -index 1 [dict get $stage_registers $link]] {
        lassign $entry inst want
        set width [[$inst getMaster] getWidth]
        set best_row 0
        for {set row 1} {$row < 4} {incr row} {
            if {[lindex $cursors $row] < [lindex $cursors $best_row]} { set best_row $row }
        }
        set y [expr {($first_row + $best_row) * $row_height}]
        set x [expr {max($want - $width / 2, [lindex $cursors $best_row])}]
        set x [expr {int(ceil(double($x) / $site_width)) * $site_width}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach tap [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
                lassign $tap tap_west tap_east
                if {$x < $tap_east && $x + $width > $tap_west} {
                    set x [expr {int(ceil(double($tap_east) / $site_width)) * $site_width}]
                    set moved 1
                }
            }
        }
        if {$x + $width > $column_east + $strip_keepout / 2} { error "link $link's registers overrun the channel" }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend pinned $inst
        lset cursors $best_row [expr {$x + $width}]
    }
}
puts "[llength $pinned] stage registers placed over their columns"

# Global placement inside the fences
# The hook turns off repair against crosstalk for this and every later step. Without it
# repair buffers every net into or over a slice (about 18,000 buffers after global route),
# which no sign-off limit asks for and which the channels cannot route.
run_hook top_place
# Placement adds no buffers of its own, so that the spine below finds each link's real loads.
global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0
source [file dirname [info script]]/scan_stitch.tcl
detailed_placement
foreach inst $pinned { $inst setPlacementStatus PLACED }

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
# channel onto M7, at its column, and one in each channel that it crosses on the way to
# its stage. Runs over a slice can only be buffered in the channels, and repair on its
# own puts small cells on them wherever rows happen to be free.
# Port buffers go into the mouth's channel just east of the strip, which the packet ports
# already fill: 388 buffers in the strip at one mouth did not route (run t14).
set port_buffer_inset [expr {4 * $dbu}]

set db [ord::get_db]
set repeater_master [$db findMaster $::env(TOP_MD_REPEATER)]
set repeaters {}
proc mean_x {terms} {
    set xs [lmap term $terms { lindex [[$term getInst] getLocation] 0 }]
    expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : ""}
}

# Repeater rows
# Several kinds of run turn in one channel. In one row, legalizing moved repeaters up to
# 8 um off their columns, and the detours broke the slew limit (run t18), so each kind
# of metadata run takes two rows of its own, in the order in which the kinds come to the
# channel, and its even and odd columns alternate between them: 179 BUFx16f in one row
# would need 213 um. The timestamp runs keep rows of their own. The narrowest channel
# has 36 rows.
set fixed_lanes {ts_slices 8 ts_south -10}
set free_lanes {-8 -6 -4 -2 0 2 4 6}
set lanes [dict create]
proc lane_y {channel kind {column 0}} {
    global channel_middle fixed_lanes free_lanes lanes row_height
    if {[dict exists $fixed_lanes $kind]} {
        set offset [dict get $fixed_lanes $kind]
    } else {
        if {![dict exists $lanes $channel $kind]} {
            set used [expr {[dict exists $lanes $channel] ? [dict size [dict get $lanes $channel]] : 0}]
            if {$used >= [llength $free_lanes]} { error "channel $channel has no repeater rows left for $kind" }
            dict set lanes $channel $kind [lindex $free_lanes $used]
        }
        set offset [expr {[dict get $lanes $channel $kind] + $column % 2}]
    }
    expr {$channel_middle($channel) + $offset * $row_height}
}

# channels from the pins' mouth to the stage, the mouth first
proc link_channels {link} {
    set mouth [expr {2 + $link / 2}]
    set stage [link_stage $link]
    set channels {}
    for {set channel $mouth} {$channel != $stage} {incr channel [expr {$stage < $mouth ? -1 : 1}]} {
        lappend channels $channel
    }
    return $channels
}

proc port_column {name} {
    if {[regexp {^md\d_data\[(\d+)\]$} $name -> bit]} { return [expr {$bit - 13}] }
    dict get {ready 0 link 1 valid 2} [lindex [split $name _] 1]
}

# The turn along the mouth's channel, up to 178 um, is driven by the port buffer alone.
# A repeater halfway on the longer ones put about 240 cells into each mouth channel's
# west half, where the turns of its two links already fill the horizontal tracks (global
# route overflow there in runs t61 to t64).
foreach entry $metadata_buffers {
    lassign $entry buffer term link
    set pin_y [[[lindex [$term getBPins] 0] getBBox] yMin]
    $buffer setLocation [expr {$slice_west + $port_buffer_inset}] [expr {$pin_y / $row_height * $row_height}]
    $buffer setPlacementStatus PLACED
    set channels [link_channels $link]
    set x [column_x $link [port_column [$term getName]]]
    if {[$term getIoType] eq "INPUT"} {
        set net [[$buffer findITerm Y] getNet]
        set loads [lmap other [$net getITerms] { if {[$other getInst] eq $buffer} continue; set other }]
        if {![llength $loads]} continue
    } else {
        set net [[$buffer findITerm A] getNet]
        set loads [list [$buffer findITerm A]]
        set drivers [lmap other [$net getITerms] { if {[$other getInst] eq $buffer} continue; set other }]
        set channels [lreverse $channels]
        # The stage's own cell drove the climb out of its channel through two small repair
        # buffers (md7_ready, -7.0 ps at SS, run t26), so an output starts with a repeater
        # beside its driver.
        if {[llength $channels]} {
            set driver_y [lindex [[[lindex $drivers 0] getInst] getLocation] 1]
            set net [add_repeater $net $loads $x $driver_y md${link}_out_[$buffer getId]]
        }
    }
    set xs [lrepeat [llength $channels] $x]
    set column [port_column [$term getName]]
    set index 0
    foreach channel $channels x $xs {
        set net [add_repeater $net $loads $x [lane_y $channel md${link}_turn $column] md${link}_turn_[incr index]_[$buffer getId]]
    }
}

# Runs from a stage up to its slice
# The stages of links 1 to 7 sit one to four channels south of their slices' md pins,
# which lie on each slice's north edge. Each bit starts with a repeater beside its
# register and gets one in every channel that it crosses, one track east of the bit's
# input column, from where the last one reaches straight up to its pin. The slice's ready
# comes back the same way.
set up_runs 0
for {set link 0} {$link < 8} {incr link} {
    set stage [link_stage $link]
    if {$stage == $link} continue
    set slice [$block findInst u_slice_$link]
    foreach pin [$slice getITerms] {
        set name [[$pin getMTerm] getName]
        if {[regexp {^md_data\[(\d+)\]$} $name -> bit]} {
            if {$bit < 16} continue
            set column [expr {$bit - 13}]
        } elseif {$name eq "md_valid"} {
            set column 2
        } elseif {$name eq "md_ready"} {
            set column 0
        } else {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL"} { error "u_slice_$link/$name is not connected" }
        set x [up_x $link $column]
        set channels {}
        for {set channel [expr {$stage + 1}]} {$channel < $link} {incr channel} { lappend channels $channel }
        if {[$pin isInputSignal]} {
            set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
            if {[llength $drivers] != 1} { error "u_slice_$link/$name has [llength $drivers] drivers" }
            set driver_y [lindex [[[lindex $drivers 0] getInst] getLocation] 1]
            set loads [list $pin]
            set net [add_repeater $net $loads $x $driver_y md${link}_up_0_[$pin getId]]
        } else {
            set loads [lmap other [$net getITerms] { expr {$other ne $pin ? $other : [continue]} }]
            set channels [lreverse $channels]
        }
        set index 0
        foreach channel $channels {
            set net [add_repeater $net $loads $x [lane_y $channel md${link}_up $column] md${link}_up_[incr index]_[$pin getId]]
        }
        incr up_runs
    }
}
puts "$up_runs runs from the stages up to their slices"

set repeater_master [$db findMaster $::env(TOP_SPINE_REPEATER)]

# Timestamp run to channel 2
# The timestamp and configuration registers in the north channel feed the spine's south
# registers in channel 2, five slices down. Repair alone buffered that run with small
# inverters (-29.6 ps at SS in sign-off, run t28), so each bit gets a repeater in the north
# channel and in every channel that it crosses. The 112 runs take link 0's input track of
# the eastern md track groups, in the order of their registers. Spread between the md runs
# on no tracks of their own, they shared a link's track, whose inputs fell from -2.0 to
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
if {[llength $south_flops] > 178} { error "[llength $south_flops] timestamp runs, more than the 178 groups of md tracks" }
set first_group [expr {179 - [llength $south_flops]}]
set index 0
foreach entry $south_flops {
    set flop [lindex $entry 0]
    set x [expr {[dict get $group_x [expr {$first_group + $index}]]}]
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
