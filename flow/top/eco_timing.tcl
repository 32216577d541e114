# Last setup misses on the routed top, by threshold-voltage swaps in place

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 5_repair
set block [ord::get_db_block]

# This session loads the slow corner alone, as sign-off does, so that the port budgets
# count from the same register. With both corners loaded the budgets count from a register
# chosen for both, which put link 7's inputs 41.6 ps worse than alone at SS (run t34).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_eco_work.spef
read_spef $out_dir/5_eco_work.spef

# A cell of another threshold voltage has the same footprint and pins, so the routes stay,
# and the port buffers and spine repeaters that repair keeps its hands off may swap too.
# Every combinational cell on a path within TOP_ECO_SETUP_MARGIN of failing goes to the
# lowest one. Registers, clock gates and the clock tree are left alone.
proc lowest_vt_master {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL fast_name]} { return "" }
    set fast [[ord::get_db] findMaster $fast_name]
    if {$fast eq "NULL"} { return "" }
    return $fast
}

set report [open $out_dir/reports/eco_timing.txt w]
puts $report "setup_wns_before_ps [format %.1f [worst_slack -max]]"
set swapped 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $::env(TOP_ECO_SETUP_MARGIN)]
    set names [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
            dict set names [$inst getName] 1
        }
    }
    set count 0
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} continue
        set fast [lowest_vt_master [$inst getMaster]]
        if {$fast eq ""} continue
        puts $report "pass $pass [$inst getName] [[$inst getMaster] getName] to [$fast getName]"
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

file delete $out_dir/5_eco_work.spef
save_stage 5_eco
