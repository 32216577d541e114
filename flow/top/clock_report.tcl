# Clock arrival at the taps and slice clock pins, one corner a session

source [file dirname [info script]]/common.tcl
read_db $out_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner $::env(TOP_CORNER)
set report [open $out_dir/reports/clock_taps_$corner.rpt w]
puts $report [format "%-20s %10s %10s" pin "early ps" "late ps"]
foreach group {clock_slice_tap_ clock_tap_ u_slice_} pin_name {Y Y clk_core} {
    set lates {}
    for {set n 0} {$n < 8} {incr n} {
        set pin $group$n/$pin_name
        with_output_to_variable text { report_arrival -digits 2 $pin }
        if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no clk_core arrival at $pin"
        }
        puts $report [format "%-20s %10.2f %10.2f" $pin $early $late]
        lappend lates $late
    }
    puts $report [format "spread of %s*: %.2f ps" $group [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
}
close $report

report_clock_latency -include_internal_latency > $out_dir/reports/clock_latency_$corner.rpt
report_clock_skew > $out_dir/reports/clock_skew_$corner.rpt
