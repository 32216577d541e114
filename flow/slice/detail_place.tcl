# Legal placement, design and setup repair at the slow corner, reports

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_scan_stitch
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SLICE_MIN_LAYER)-$::env(SLICE_MAX_LAYER)

estimate_parasitics -placement
repair_design
detailed_placement

# Setup only. Hold is repaired once the clock tree is built.
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# reports
# Utilization is the specification's: standard cells, taps and macros over
# the core.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo $::env(SLICE_MACRO_HALO)
set cell_area 0.0
set macro_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set blocked_area [expr {$blocked_area + ($width + 2 * $halo) * ($height + $halo)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

set summary [open $reports/place_summary.txt w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "macro_halo_area_um2 [format %.1f $blocked_area]"
puts $summary "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_report check_setup.rpt {check_setup -verbose}
write_report place_paths.rpt {report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1}
write_report place_area.rpt {report_design_area}

write_verilog $build/3_3_place.v
run_hook detail_place
save_stage 3_3_place
