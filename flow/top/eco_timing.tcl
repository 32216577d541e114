# Last setup misses on the routed top, by threshold-voltage swaps in place

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 5_repair

# This session loads the slow corner alone, as sign-off does, so that the port budgets
# count from the same register. With both corners loaded the budgets count from a register
# chosen for both, which put link 7's inputs 41.6 ps worse than alone at SS (run t34).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_eco_work.spef
read_spef $out_dir/5_eco_work.spef

# The port buffers and spine repeaters that repair keeps its hands off may swap too.
source [file dirname [info script]]/vt_swap.tcl
set report [open $out_dir/reports/eco_timing.txt w]
puts $report "setup_wns_before_ps [format %.1f [worst_slack -max]]"
set swapped [swap_to_slvt $::env(TOP_ECO_SETUP_MARGIN) $report]
puts $report "setup_wns_after_ps [format %.1f [worst_slack -max]]"
puts $report "cells_swapped $swapped"

# Slew near the limit
set block [ord::get_db_block]
# Sign-off's extraction reads the slew at the end of a long run higher than this session
# does: the timestamp run into u_ts_spine.south_udp_port[13] came out at 324.2 ps there
# against 278.5 ps here (run t69), over the kit's 320 ps. The driver of every pin within
# TOP_ECO_SLEW_MARGIN percent of the limit goes to SLVT in place, which took that run to
# 269.4 ps here. Registers, clock cells, ports and the slices are left alone.
set slew_limit [expr {$::env(TOP_SLEW_LIMIT_PS) * (1.0 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_limit [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set slew_swaps 0
set drivers [dict create]
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin_name
    }
}
dict for {name pin_name} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
    set clock_net 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net} continue
    set fast [slvt_master $master]
    if {$fast eq ""} continue
    puts $report "slew $name [$master getName] to [$fast getName] for $pin_name"
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $fast
    $inst setDoNotTouch $kept
    incr slew_swaps
}
puts $report "slew_limit_ps [format %.1f $slew_limit]"
puts $report "slew_cells_swapped $slew_swaps"

# Port registers late on their mean
# Sign-off holds the registers at ports within 5% of the period of their mean clock arrival
# at SS. The routed repair's useful skew put 17 of link 4's stage registers 48.4 ps after
# the mean of the 2,850 port registers in run t70, over the 47.05 ps allowed. The skew
# buffer in front of every stage register later than TOP_ECO_PORT_SPREAD_PS after the
# stages' mean goes to SLVT in place.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 2 [get_full_name $pin] }
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clk_core arrival at [get_full_name $pin]"
    }
    return $late
}

proc stage_spread {pins} {
    set arrivals [lmap pin $pins { clock_arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    list $mean [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $arrivals
}

set stage_clock_pins [get_pins -of_objects [get_cells -filter "ref_name !~ ICG*" gen_port*.u_md_stage.*] -filter "name == CLK"]
lassign [stage_spread $stage_clock_pins] mean spread arrivals
puts $report "stage_registers [llength $stage_clock_pins] mean_ps [format %.1f $mean] latest_after_mean_ps [format %.1f $spread]"
set late_buffers [dict create]
foreach pin $stage_clock_pins arrival $arrivals {
    if {$arrival - $mean <= $::env(TOP_ECO_PORT_SPREAD_PS)} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[string match {md[0-7]_skew*} $name]} { dict set late_buffers $name 1 }
    }
}
foreach name [dict keys $late_buffers] {
    set inst [$block findInst $name]
    set fast [slvt_master [$inst getMaster]]
    if {$fast eq ""} continue
    puts $report "spread $name [[$inst getMaster] getName] to [$fast getName]"
    $inst swapMaster $fast
}
lassign [stage_spread $stage_clock_pins] mean spread arrivals
puts $report "spread_cells_swapped [dict size $late_buffers]"
puts $report "latest_after_mean_after_ps [format %.1f $spread]"
puts $report "end of report"
close $report

file delete $out_dir/5_eco_work.spef
save_stage 5_eco
