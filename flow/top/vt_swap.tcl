# Threshold-voltage swaps in place, shared by the base's last setup stage and the ECO's

# A cell of another threshold voltage has the same footprint and pins, so no wire moves.
# Every combinational cell on a path within the margin of failing goes to SLVT, worst paths
# first and at most room cells. Registers, clock gates, the clock tree and the slices are
# left alone. Each pass writes its swaps to the report, and to swaps if a channel is given.
proc slvt_master {master} {
    if {![regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL fast_name]} { return "" }
    set fast [[ord::get_db] findMaster $fast_name]
    expr {$fast eq "NULL" ? "" : $fast}
}

proc swap_to_slvt {margin report {room Inf} {swaps ""}} {
    set block [ord::get_db_block]
    set swapped 0
    for {set pass 1} {$pass <= 4 && $swapped < $room} {incr pass} {
        set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin]
        set names [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
                dict set names [$inst getName] 1
            }
        }
        set count 0
        foreach name [dict keys $names] {
            if {$swapped + $count >= $room} break
            set inst [$block findInst $name]
            set fast [slvt_master [$inst getMaster]]
            if {$fast eq ""} continue
            puts $report "pass $pass [$inst getName] [[$inst getMaster] getName] to [$fast getName]"
            if {$swaps ne ""} { puts $swaps [list [$inst getName] [$fast getName]] }
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $fast
            $inst setDoNotTouch $kept
            incr count
        }
        puts $report "pass_${pass}_endpoints [llength $paths] swapped $count"
        incr swapped $count
        if {!$count} break
    }
    return $swapped
}
