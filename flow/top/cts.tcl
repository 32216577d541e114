# Top clock: balanced trunk in the west strip, one tap per channel, trees below the taps

source [file dirname [info script]]/common.tcl
load_stage 3_place
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Column geometry
set slices [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$inst getName] [$box yMin] [$box yMax] [$box xMin]
}]]
for {set n 0} {$n < 8} {incr n} {
    set north [expr {$n < 7 ? [lindex $slices [expr {$n + 1}] 1] : [$core yMax]}]
    set channel_low($n) [lindex $slices $n 2]
    set channel_high($n) $north
    set channel_middle($n) [expr {([lindex $slices $n 2] + $north) / 2}]
}
set trunk_x [expr {([$core xMin] + [lindex $slices 0 3]) / 2}]
set slice_clock [[$block findInst u_slice_0] findITerm clk_core]
set tap_x [expr {([[$slice_clock getBBox] xMin] + [[$slice_clock getBBox] xMax]) / 2}]

# Trunk
# The clock enters at mid-west and climbs a binary tree in the west strip: one buffer at
# the middle of the column, two at its quarters, four between channel pairs, then two taps
# in each channel under the slice's clock pin. Every tap sits at the same wire distance
# from the root. One tap drives the slice's clock pin alone and the other is the root of
# the tree of the channel's own registers.
set trunk_cell BUFx12f_ASAP7_75t_R
set tap_cell BUFx12f_ASAP7_75t_R
set trunk_cells {}
proc clock_buffer {name cell x y input} {
    global block db row_height site_width core trunk_cells
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    lappend trunk_cells $name
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach term [$inst getITerms] {
        switch [[$term getMTerm] getName] {
            A { $term connect $input }
            Y { $term connect $output }
        }
    }
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

set clock_net [$block findNet clk_core]
set sinks [lmap term [$clock_net getITerms] { list [$term getInst] [[$term getMTerm] getName] }]

for {set k 0} {$k < 4} {incr k} {
    set level3_y($k) [expr {($channel_middle([expr {2 * $k}]) + $channel_middle([expr {2 * $k + 1}])) / 2}]
}
set level2_y(0) [expr {($level3_y(0) + $level3_y(1)) / 2}]
set level2_y(1) [expr {($level3_y(2) + $level3_y(3)) / 2}]
set level1_y [expr {($level2_y(0) + $level2_y(1)) / 2}]

set level1 [clock_buffer clock_trunk_1 $trunk_cell $trunk_x $level1_y $clock_net]
for {set j 0} {$j < 2} {incr j} {
    set level2($j) [clock_buffer clock_trunk_2_$j $trunk_cell $trunk_x $level2_y($j) $level1]
}
for {set k 0} {$k < 4} {incr k} {
    set level3($k) [clock_buffer clock_trunk_3_$k $trunk_cell $trunk_x $level3_y($k) $level2([expr {$k / 2}])]
}
for {set n 0} {$n < 8} {incr n} {
    set slice_tap($n) [clock_buffer clock_slice_tap_$n $tap_cell $tap_x $channel_middle($n) $level3([expr {$n / 2}])]
    set tap($n) [clock_buffer clock_tap_$n $tap_cell $tap_x $channel_middle($n) $level3([expr {$n / 2}])]
}

# Sinks to their channel tap
# A slice hangs on the slice tap of the channel above it. Cells in channel S and in the
# strips go to the nearest channel.
set moved 0
foreach sink $sinks {
    lassign $sink inst pin
    if {[regexp {^u_slice_(\d)$} [$inst getName] -> channel]} {
        set target $slice_tap($channel)
    } else {
        set y [lindex [$inst getLocation] 1]
        set best ""
        for {set n 0} {$n < 8} {incr n} {
            set distance [expr {$y < $channel_low($n) ? $channel_low($n) - $y : ($y > $channel_high($n) ? $y - $channel_high($n) : 0)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set target $tap($n)
            }
        }
    }
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect $target
    incr moved
}
puts "$moved clock sinks moved to the channel taps"

detailed_placement
foreach name $trunk_cells { [$block findInst $name] setPlacementStatus FIRM }
set_dont_touch $trunk_cells

# Trees below the taps and behind every clock gate
set tree_nets [lmap n {0 1 2 3 4 5 6 7} { $tap($n) getName }]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
detailed_placement

save_stage 3_cts
