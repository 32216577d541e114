# Flat timing of the block, the top and its eight slices from their gate netlists, one corner a session

set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set_thread_count $::env(THREADS)
set started [clock milliseconds]
set summary [open $out_dir/flat_timing.txt w]
puts $summary "corner $corner"

# Libraries
# The slice comes in as its gate netlist, so only the kit's cells and the register file
# are read, never the slice's own timing view.
foreach lib [concat $::env(FLAT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design arouca_int
puts $summary "netlist top $::env(FLAT_TOP_NETLIST)"
puts $summary "netlist slice $::env(FLAT_SLICE_NETLIST)"

set slices [get_cells -quiet -filter "ref_name == int_slice" *]
set slice_names [lsort [lmap slice $slices { get_full_name $slice }]]
set linked_slices [lmap slice $slices { expr {[get_property $slice is_hierarchical] ? [get_full_name $slice] : [continue]} }]
puts $summary "slices [llength $slices] [llength $linked_slices] $slice_names"

set leaf_cells [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
set unlinked [lmap cell $leaf_cells { expr {[get_property $cell liberty_cell] in {"" NULL} ? [get_full_name $cell] : [continue]} }]
puts $summary "instances [llength $leaf_cells]"
puts $summary "unlinked [llength $unlinked] [lrange $unlinked 0 9]"

# Parasitics
# The top's file first, then the slice's once for each copy, under that copy's name
set parasitics [list top $::env(FLAT_TOP_SPEF)]
foreach slice $linked_slices {
    lappend parasitics $slice $::env(FLAT_SLICE_SPEF)
}

proc read_parasitics {} {
    set status {}
    foreach {level file} $::parasitics {
        if {$file eq "" || ![file readable $file]} {
            lappend status $level missing
        } elseif {$level eq "top"} {
            read_spef $file
            lappend status $level read
        } else {
            read_spef -path $level $file
            lappend status $level read
        }
    }
    return $status
}
read_parasitics

# Constraints, mode func
set ::MODE func
set ::SCAN_EN_FREE 0
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts $summary "constraints $::env(FLAT_SDC)"

# A load that the constraints set after the parasitics is timed wrongly until they are read
# again, and the port budgets need the parasitics before the constraints, so they are read twice.
foreach {level status} [read_parasitics] {
    puts $summary "spef $level $status [dict get $parasitics $level]"
}

# Annotation by level
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated_file [open $out_dir/unannotated.rpt w]
puts $unannotated_file $annotation
close $unannotated_file

# Drivers without parasitics, by level. A driver without loads (an unread input, an unused
# adder output) has no wire to annotate and is counted apart.
proc has_loads {name} {
    set port [get_ports -quiet $name]
    set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : [get_nets -quiet -of_objects [get_pins $name]]}]
    if {![llength $net]} { return 0 }
    set others [llength [get_pins -quiet -of_objects $net]]
    if {![llength $port]} { incr others -1 }
    expr {$others + [llength [get_ports -quiet -of_objects $net]] - [llength $port] > 0}
}

foreach level [concat top $linked_slices] {
    foreach kind {missing unloaded partial} { set count($level,$kind) 0 }
}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {$section ne "" && [string trim $line] ne ""} {
        set name [string trim $line]
        set level [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "top"}]
        set kind [expr {$section eq "missing" && ![has_loads $name] ? "unloaded" : $section}]
        if {[info exists count($level,$kind)]} { incr count($level,$kind) }
    }
}
foreach level [concat top $linked_slices] {
    set nets [llength [get_nets [expr {$level eq "top" ? "*" : "$level/*"}]]]
    puts $summary "annotation $level $nets $count($level,missing) $count($level,partial) $count($level,unloaded)"
}

# Slack over every path
puts $summary [format "setup_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "hold_slack_ps %.1f" [worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

# Paths across the slice boundary
set boundary_in {}
set boundary_out {}
foreach pin [get_pins -of_objects $linked_slices] {
    if {[get_property $pin name] eq "clk_core"} continue
    if {[get_property $pin direction] eq "input"} { lappend boundary_in $pin } else { lappend boundary_out $pin }
}
file delete $out_dir/boundary.rpt
foreach {side pins} [list into $boundary_in out_of $boundary_out] {
    foreach {check delay} {setup max hold min} {
        if {![llength $pins]} {
            puts $summary "boundary $check $side 0 none"
            continue
        }
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        set slacks [lmap end $ends { get_property $end slack }]
        set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        puts $summary "boundary $check $side [llength $pins] $worst"
        report_checks -through $pins -path_delay $delay -group_path_count 5 -sort_by_slack -digits 1 >> $out_dir/boundary.rpt
    }
}

# Clock arrival at every register, clock gate and register file of clk_core
# Skew is taken over the registers, flops and register files. A clock gate's clock pin
# comes early by design and is reported apart.
set kinds {flop gate regfile}
foreach level [concat top $linked_slices] {
    foreach kind $kinds { set arrivals($level,$kind) {} }
    set other($level) 0
}
foreach pin [get_pins -hierarchical -quiet -filter "is_clock" *] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "top"}]
    set cell [get_property $pin instance]
    set kind flop
    if {[get_property $cell is_clock_gate]} {
        set kind gate
    } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set kind regfile
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"clk_core" ni $clocks} {
        incr other($level)
    } elseif {[llength $clocks] == 1} {
        lappend arrivals($level,$kind) [list [get_property $pin arrival_max_rise] $name]
    } else {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp {\(clk_core \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
            error "no rising clk_core arrival at $name"
        }
        lappend arrivals($level,$kind) [list $late $name]
    }
}

set clock_report [open $out_dir/clock.rpt w]
puts $clock_report "Late clk_core arrival at the clock pins, by level and kind"
puts $clock_report [format "%-10s %-8s %6s %9s %9s  %s" level kind pins "first ps" "last ps" "first and last pin"]
set block_arrivals {}
foreach level [concat top $linked_slices] {
    foreach kind $kinds {
        set sorted [lsort -real -index 0 $arrivals($level,$kind)]
        if {![llength $sorted]} {
            puts $summary "clock_pins $level $kind 0"
            continue
        }
        lassign [lindex $sorted 0] first first_pin
        lassign [lindex $sorted end] last last_pin
        puts $summary [format "clock_pins %s %s %d %.1f %.1f" $level $kind [llength $sorted] $first $last]
        puts $clock_report [format "%-10s %-8s %6d %9.1f %9.1f  %s %s" $level $kind [llength $sorted] $first $last $first_pin $last_pin]
        if {$kind ne "gate"} { lappend block_arrivals $first $last }
    }
    puts $summary "other_clock_pins $level $other($level)"
}
set skew [expr {[llength $block_arrivals] ? [format %.1f [expr {[tcl::mathfunc::max {*}$block_arrivals] - [tcl::mathfunc::min {*}$block_arrivals]}]] : "none"}]
puts $summary "skew_ps $skew"

# Clock arrival at each slice's clock pin
# The pin is a port of the hierarchy, so its arrival is read at the slice's own cells on it,
# the latest of them where there are several.
puts $clock_report ""
puts $clock_report [format "%-12s %9s  %s" slice "late ps" "cell pin on the clock pin"]
set pin_arrivals {}
foreach slice $slice_names {
    set loads {}
    if {$slice in $linked_slices} {
        set loads [get_pins -quiet -of_objects [get_nets $slice/clk_core] -filter "direction == input"]
        set loads [lmap pin $loads { expr {[get_property $pin is_hierarchical] ? [continue] : $pin} }]
    }
    if {![llength $loads]} {
        puts $summary "slice_clock $slice none"
        continue
    }
    set latest [lindex [lsort -real -index 0 [lmap pin $loads { list [get_property $pin arrival_max_rise] $pin }]] end]
    set arrival [format %.1f [lindex $latest 0]]
    set name [get_full_name [lindex $latest 1]]
    puts $summary "slice_clock $slice $arrival [llength $loads] $name"
    puts $clock_report [format "%-12s %9.1f  %s" $slice $arrival $name]
    lappend pin_arrivals $arrival
}
set spread [expr {[llength $pin_arrivals] ? [format %.1f [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]] : "none"}]
puts $summary "slice_clock_spread_ps $spread"
puts $clock_report ""
with_output_to_variable latency { report_clock_latency -include_internal_latency -digits 1 }
puts $clock_report $latency
close $clock_report

# Run time and memory
set peak 0
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
    regexp {^VmHWM:\s+(\d+) kB} $line -> peak
}
close $status
puts $summary [format "run_time_s %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $summary [format "peak_memory_mb %.0f" [expr {$peak / 1024.0}]]
puts $summary "end"
close $summary
