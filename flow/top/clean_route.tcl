# The router can leave a few wires sharing a track over a slice, and extraction refuses a
# layout with shorts. The nets named in a route's report lose their wires and are routed
# again, with another seed, up to six times. Each round writes NAME_ROUND.rpt. Three rounds
# left one M2 short in channel 3 (run t23).
proc clean_route {report name} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 6} {incr round} {
        set names {}
        set channel [open $report]
        foreach line [split [read $channel] "\n"] {
            if {![regexp {^\s*srcs:} $line]} continue
            foreach {all net} [regexp -all -inline {net:(\S+)} $line] {
                if {$net ni {VDD VSS}} { lappend names $net }
            }
        }
        close $channel
        set names [lsort -unique $names]
        if {![llength $names]} return
        puts "route round $round: [llength $names] nets with violations routed again"
        global_route -start_incremental
        foreach net_name $names {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        set report $::out_dir/reports/${name}_$round.rpt
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
            -or_seed $round
    }
}
