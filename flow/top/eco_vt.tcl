# Last setup misses of the ECO revision: the threshold-voltage swaps that would mend them

# The swaps are found on extracted wires, and extraction drops the router's patches, so
# this session only writes them out, and eco_final.tcl applies them to the routed database.

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 6_route
set block [ord::get_db_block]

# This session loads the slow corner alone, as sign-off does, so that the port budgets
# count from the same register.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_vt_work.spef
read_spef $out_dir/6_vt_work.spef

# A cell of another threshold voltage has the same footprint and pins, so no wire moves.
# Every combinational cell on a path within TOP_ECO_VT_MARGIN of failing goes to SLVT.
# Registers, clock gates and the clock tree are left alone. Each swap counts as a touched
# instance, also where the ECO had already added or moved the cell.
proc slvt_master {master} {
    if {![regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL fast_name]} { return "" }
    set fast [[ord::get_db] findMaster $fast_name]
    expr {$fast eq "NULL" ? "" : $fast}
}

# The swaps stop at the ECO's allowance, worst paths first.
set channel [open $out_dir/reports/eco_route_counts.txt]
set counts [dict create {*}[read $channel]]
close $channel
set room [expr {[dict get $counts allowed] - [dict get $counts touched]}]

set report [open $out_dir/reports/eco_vt.txt w]
set swaps [open $out_dir/reports/eco_vt_swaps.txt w]
puts $report "setup_wns_before_ps [format %.1f [worst_slack -max]]"
puts $report "room $room"
set swapped 0
for {set pass 1} {$pass <= 4 && $swapped < $room} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $::env(TOP_ECO_VT_MARGIN)]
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
        puts $swaps [list [$inst getName] [$fast getName]]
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
puts $report "setup_wns_after_ps [format %.1f [worst_slack -max]]"
puts $report "cells_swapped $swapped"
puts $report "end of report"
close $report
close $swaps
file delete $out_dir/6_vt_work.spef

