# Core clock trunk: a balanced binary tree along the west strip, one tap per channel

set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT)]
set clock_net [$block findNet clk_core]
set trunk_cells {}

proc trunk_buffer {name input x y} {
    global block trunk_master dbu row_height trunk_cells
    set inst [odb::dbInst_create $block $trunk_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) / $row_height * $row_height}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    return $output
}

# Slice clock pins, south to north
set pin_x {}
set pin_y {}
for {set n 0} {$n < 8} {incr n} {
    lassign [[[$block findInst u_slice_$n] findITerm clk_core] getAvgXY] found x y
    lappend pin_x [expr {double($x) / $dbu}]
    lappend pin_y [expr {double($y) / $dbu}]
}

proc nearest_channel {y} {
    global pin_y
    set best 0
    for {set n 1} {$n < 8} {incr n} {
        if {abs([lindex $pin_y $n] - $y) < abs([lindex $pin_y $best] - $y)} { set best $n }
    }
    return $best
}

# Sinks by channel
# Every sink joins the channel of the nearest slice clock pin, which is the channel just
# north of that pin, or the strip beside it.
array set channel_sinks {}
for {set n 0} {$n < 8} {incr n} { set channel_sinks($n) {} }
set sinks [lmap term [$clock_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
foreach term $sinks {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend channel_sinks([string index [$inst getName] end]) $term
    } else {
        lappend channel_sinks([nearest_channel [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]) $term
    }
    $term disconnect
}

# Trunk
# The strip holds the trunk up to the quarter points, each leg at most about 106 um, then
# a feed buffer at the channel's west end and the tap beside the slice clock pin. The pin
# sits off the column's centre, so the root first runs to the centre.
set strip_x [expr {[lindex [[$block findInst u_slice_0] getLocation] 0] / double($dbu) / 3.0}]
set feed_x [expr {3.0 * $strip_x + $::env(TOP_CLOCK_FEED_INSET_UM)}]
set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set root [trunk_buffer clock_trunk_root $clock_net $strip_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
set centre_y [expr {([lindex $pin_y 3] + [lindex $pin_y 4]) / 2.0}]
set centre [trunk_buffer clock_trunk_centre $root $strip_x $centre_y]
set channel_height [expr {[lindex [[$block findInst u_slice_1] getLocation] 1] / double($dbu) - [lindex $pin_y 0]}]
set tap_nets {}
set feed_nets {}
for {set half 0} {$half < 2} {incr half} {
    set half_y [expr {([lindex $pin_y [expr {4 * $half}]] + [lindex $pin_y [expr {4 * $half + 3}]]) / 2.0}]
    set repeater [trunk_buffer clock_trunk_half${half}_repeater $centre $strip_x [expr {($centre_y + $half_y) / 2.0}]]
    set half_net [trunk_buffer clock_trunk_half$half $repeater $strip_x $half_y]
    for {set quarter [expr {4 * $half}]} {$quarter < 4 * $half + 4} {incr quarter 2} {
        set quarter_y [expr {([lindex $pin_y $quarter] + [lindex $pin_y [expr {$quarter + 1}]]) / 2.0}]
        set quarter_net [trunk_buffer clock_trunk_quarter$quarter $half_net $strip_x $quarter_y]
        foreach n [list $quarter [expr {$quarter + 1}]] {
            set tap_y [expr {[lindex $pin_y $n] + $channel_height / 2.0}]
            lappend feed_nets [trunk_buffer clock_feed_$n $quarter_net $feed_x $tap_y]
            lappend tap_nets [trunk_buffer clock_tap_$n [lindex $feed_nets end] [lindex $pin_x $n] $tap_y]
        }
    }
}

# Each slice clock pin and the clock divider hang on the feed, the channel's other sinks on
# its tap. The divider's own tree (clk_axi, about 190 ps) is built as a clock of its own,
# which the builder does not balance against the taps, so it starts that much earlier.
for {set n 0} {$n < 8} {incr n} {
    foreach term $channel_sinks($n) {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ([string match ICG* $master] && [string match u_clock_divider* [$inst getName]])} {
            $term connect [lindex $feed_nets $n]
        } else {
            $term connect [lindex $tap_nets $n]
        }
    }
    puts "channel $n: [llength $channel_sinks($n)] sinks"
}
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst $trunk_cells { $inst getName }]

# Nets behind the clock gates
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
