# ECO revision trial: metadata pins to the south edge on the placed base

source [file dirname [info script]]/common.tcl
set base_dir $::env(TOP_BASE)
read_db $base_dir/3_place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M7}

set block [ord::get_db_block]

# Every other pin stays where the base put it. Each metadata pin takes the free M5 slot
# nearest to the cells that its buffer serves, so that its run goes straight north. Slots
# are two tracks apart.
set targets {}
foreach term [$block getBTerms] {
    if {![regexp {^md\d_} [$term getName]]} continue
    set xs {}
    foreach pin [[$term getNet] getITerms] {
        set buffer [$pin getInst]
        foreach other [$buffer getITerms] {
            set net [$other getNet]
            if {$net eq "NULL" || $net eq [$term getNet] || [$net getSigType] ne "SIGNAL"} continue
            foreach load [$net getITerms] {
                if {[$load getInst] ne $buffer} { lappend xs [lindex [[$load getInst] getLocation] 0] }
            }
        }
    }
    set x [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / double([llength $xs]) : 0}]
    lappend targets [list [$term getName] $x]
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set slot_pitch 0.096
set first_slot [expr {int(ceil(([$die xMin] / double($dbu) + 2.0) / $slot_pitch))}]
set last_slot [expr {int(floor(([$die xMax] / double($dbu) - 2.0) / $slot_pitch))}]
set taken {}
foreach entry [lsort -real -index 1 $targets] {
    set want [expr {max($first_slot, min($last_slot, int(round([lindex $entry 1] / $dbu / $slot_pitch))))}]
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
    set x [expr {$slot * $slot_pitch + 0.012}]
    place_pin -pin_name [lindex $entry 0] -layer M5 -location [list $x 0.042] -pin_size {0.024 0.084}
}
set metadata [lmap entry $targets { lindex $entry 0 }]

# Port buffers follow their pins into channel S, and nothing else moves.
set core [$block getCoreArea]
set lowest [lindex [lsort -integer [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] yMin
}]] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set y [expr {(([$core yMin] + $lowest) / 2) / $row_height * $row_height}]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    $inst setPlacementStatus LOCKED
}
foreach name $metadata {
    set term [$block findBTerm $name]
    foreach pin [[$term getNet] getITerms] {
        set buffer [$pin getInst]
        $buffer setPlacementStatus PLACED
        $buffer setLocation [[$term getBBox] xMin] $y
        incr moved
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "$moved metadata port buffers moved to the south edge"
check_placement -verbose

estimate_parasitics -placement
report_tns > $out_dir/reports/place_summary.rpt
report_wns >> $out_dir/reports/place_summary.rpt
report_checks -path_delay max -group_path_count 400 -sort_by_slack -format end > $out_dir/reports/place_endpoints.rpt

save_stage 3_place
