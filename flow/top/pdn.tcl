# Top power grid

source [file dirname [info script]]/common.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels and strips
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 straps, each pair shifted off the slices' M5 pins on their north edge
# A strap that lands on a pin column shorts the pin where it ends at the slice's edge and
# takes the pin's only way in. Each pair keeps 0.15 um from every such pin, starting from
# its place on a 5.4 um pitch and moving out by whole tracks, up to half a pitch. Where a
# run of pins leaves no such place, that pair is left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_inst [$block findInst u_slice_0]
set slice_box [$slice_inst getBBox]
set pin_spans {}
foreach mterm [[$slice_inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M5"} continue
            if {[$shape yMax] < [[$slice_inst getMaster] getHeight] - $dbu} continue
            lappend pin_spans [list [expr {[$slice_box xMin] + [$shape xMin]}] [expr {[$slice_box xMin] + [$shape xMax]}]]
        }
    }
}
set strap_width [expr {round(0.12 * $dbu)}]
set pair_width [expr {round((2 * 0.12 + 0.072) * $dbu)}]
set clearance [expr {round(0.15 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
proc pair_is_clear {x} {
    global pin_spans pair_width clearance
    foreach span $pin_spans {
        if {[lindex $span 0] < $x + $pair_width + $clearance && [lindex $span 1] > $x - $clearance} { return 0 }
    }
    return 1
}
set strap_offsets {}
set trimmed_pairs {}
for {set nominal [expr {[$core xMin] + round(0.3 * $dbu)}]} {$nominal + $pair_width < [$core xMax]} {incr nominal [expr {round(5.4 * $dbu)}]} {
    for {set step 0} {$step < 56} {incr step} {
        set found ""
        foreach x [list [expr {$nominal + $step * $track}] [expr {$nominal - $step * $track}]] {
            if {$x > [$core xMin] && $x + $pair_width < [$core xMax] && [pair_is_clear $x]} { set found $x; break }
        }
        if {$found ne ""} break
    }
    if {$found eq ""} {
        lappend trimmed_pairs $nominal
        lappend strap_offsets [expr {double($nominal - [$core xMin]) / $dbu}]
        continue
    }
    lappend strap_offsets [expr {double($found - [$core xMin]) / $dbu}]
}
# Where no place is clear of the pins, the pair is kept 2.16 um off the slices' pin edge by
# M5 obstructions that pdngen cuts it at, and that go again once the grid is built. Left
# out, it left channel rows over the pin runs fed along their rails alone (2.7% drop).
set band [expr {round(2.16 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set trim_obstructions {}
foreach nominal $trimmed_pairs {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "int_slice"} continue
        set box [$inst getBBox]
        lappend trim_obstructions [odb::dbObstruction_create $block $m5 \
            [expr {$nominal - $clearance}] [$box yMax] \
            [expr {$nominal + $pair_width + $clearance}] [expr {min([$box yMax] + $band, [$core yMax])}]]
    }
}
set core_width [expr {double([$core dx]) / $dbu}]
foreach offset $strap_offsets {
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width -offset $offset
}
puts "[llength $strap_offsets] M5 strap pairs, [llength $trimmed_pairs] of them kept 2.16 um off the edge of [llength $pin_spans] slice pins"
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 1.6 -pitch 4.8 -offset 1.0
# M9 straps 1 um apart, the least that long M9 edges allow, so a slice gets twice the stacks
add_pdn_stripe -grid top -layer M9 -width 1.0 -spacing 1.0 -pitch 4.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Cut pitches are widened on V6 and V8 because the default arrays break the kit's cut spacing there.
# The M5 to M8 stacks are held to eight rows, because a full stack is as tall as the
# 0.8 um M8 strap, and M6 may be at most 640 nm tall.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The stacks onto the slices' M6 pins are two cuts wide, since every M7 landing pad
# takes spine tracks over the slice. The kit's wide V6 rule would put two 288 nm bar cuts
# 34 nm apart, where 45 nm is the minimum, on a 610 nm pad, so V6 takes single cuts
# on a 98 nm by 78 nm pitch (four rows on the pin, 130 nm of M7).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells int_slice -halo 0
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.098 0.078} -max_columns 2 -dont_use_vias {M7_M6widePWR.*}

pdngen -failed_via_report $out_dir/reports/pdn_failed_vias.rpt
foreach obstruction $trim_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Slice stacks: M8 pads
# The M8 pad of a stack is only as tall as its V7 array, which leaves the outer V8 rows
# 15 nm of M8 where V8 needs 20 nm on two opposite sides. Each pad is grown in y to
# 20 nm past its V8 cuts, and kept as wide as the widest M8 of the stack, so the pads nest.
set slice_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "int_slice"} continue
    $inst getBBox
}]
set v8_margin [expr {round(0.02 * $dbu)}]
set m8_layer [[ord::get_db_tech] findLayer M8]
set grown 0
foreach net {VDD VSS} {
    array unset stack
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            lassign [$box getViaXY] x y
            set over_slice 0
            foreach slice $slice_boxes {
                if {$x > [$slice xMin] && $x < [$slice xMax] && $y > [$slice yMin] && $y < [$slice yMax]} { set over_slice 1 }
            }
            if {$over_slice} { lappend stack($x,$y) $wire $box }
        }
    }
    foreach key [array names stack] {
        lassign [split $key ,] x y
        set m8 {}
        set v8 {}
        foreach {wire box} $stack($key) {
            foreach shape [[$box getBlockVia] getBoxes] {
                set name [[$shape getTechLayer] getName]
                if {$name eq "M8"} { lappend m8 $shape }
                if {$name eq "V8"} { lappend v8 $shape; set v8_wire $wire }
            }
        }
        if {$v8 eq ""} continue
        set left [tcl::mathfunc::min {*}[lmap shape $m8 { $shape xMin }]]
        set right [tcl::mathfunc::max {*}[lmap shape $m8 { $shape xMax }]]
        set bottom [tcl::mathfunc::min {*}[lmap shape $m8 { $shape yMin }] {*}[lmap shape $v8 { expr {[$shape yMin] - $v8_margin} }]]
        set top [tcl::mathfunc::max {*}[lmap shape $m8 { $shape yMax }] {*}[lmap shape $v8 { expr {[$shape yMax] + $v8_margin} }]]
        odb::dbSBox_create $v8_wire $m8_layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] STRIPE
        incr grown
    }
}
puts "$grown stack M8 pads grown for V8 enclosure"

# Supply checks
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr unconnected }
    }
}
set report [open $out_dir/reports/power_grid.txt w]
puts $report "unconnected_supply_pins $unconnected"
foreach net {VDD VSS} {
    set verdict [expr {[catch {check_power_grid -net $net -error_file $out_dir/reports/power_grid_$net.rpt}] ? "fail" : "pass"}]
    puts $report "check_power_grid $net $verdict"
}
close $report

# Bump feed points
# Bumps sit on a checkerboard of 40 um columns and 25 um rows, so each rail's nearest bumps
# are 47 um apart. Every M9 strap of the bump's rail under its 16 um pad is fed at three points.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_rows [expr {int(floor(($die_height - 16.0) / 25.0)) + 1}]
set first_row [expr {($die_height - ($bump_rows - 1) * 25.0) / 2}]
set column_count [expr {int(floor(($die_width - 16.0) / 40.0)) + 1}]
set bump_columns {}
for {set column 0} {$column < $column_count} {incr column} {
    lappend bump_columns [expr {($die_width - ($column_count - 1) * 40.0) / 2 + $column * 40.0}]
}

foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set strap_half_width [expr {[$box dx] / 2.0 / $dbu}]
            }
        }
    }
    set sources($net) {}
}
for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$first_row + $row * 25.0}]
    for {set column 0} {$column < $column_count} {incr column} {
        set x [lindex $bump_columns $column]
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        foreach strap [lsort -unique -real $straps($net)] {
            if {abs($strap - $x) > 8.0 - $strap_half_width} continue
            foreach dy {-6.0 0.0 6.0} {
                lappend sources($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
            }
        }
    }
}
set toml [open $out_dir/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
    puts $toml "sources.$net = \[[join $sources($net) {, }]\]"
    puts "$net: [llength $sources($net)] feed points"
}
close $toml

save_stage 2_pdn
