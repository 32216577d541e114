# Libraries, abstracts and run settings shared by the top's stages

set platform $::env(PLATFORM)
set out_dir $::env(TOP_OUT)
file mkdir $out_dir $out_dir/reports
set_thread_count $::env(THREADS)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
# One corner a session, the slow one unless TOP_CORNER names another.
# From the clock tree on, TOP_CORNERS loads several side by side.
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
set corner_names {SS slow FF fast}
if {[info exists ::env(TOP_CORNERS)] && ![info exists ::env(TOP_CORNER)]} {
    set scenes [lmap kit_corner $::env(TOP_CORNERS) {dict get $corner_names $kit_corner}]
    define_corners {*}$scenes
    foreach kit_corner $::env(TOP_CORNERS) {
        foreach lib [concat $::env(LAYOUT_LIBS_$kit_corner) $::env(SLICE_LIB_$kit_corner)] {
            read_liberty -corner [dict get $corner_names $kit_corner] $lib
        }
    }
} else {
    set scenes [list [dict get $corner_names $corner]]
    define_corners {*}$scenes
    foreach lib [concat $::env(LAYOUT_LIBS_$corner) $::env(SLICE_LIB_$corner)] {
        read_liberty $lib
    }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHLx* DLLx*}

# The layout tool's own commands stand in the hooks, called by name at fixed points
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

proc load_stage {name} {
    global out_dir
    read_db $out_dir/$name.odb
    read_sdc $::env(TOP_SDC)
    if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
}

proc write_report {name command} {
    with_output_to_variable text { uplevel #0 $command }
    set channel [open $::out_dir/reports/$name w]
    puts $channel $text
    puts $channel "end of report"
    close $channel
}

# One repeater on a net, driving the loads given, placed on the row below y
proc add_repeater {net loads x y name} {
    global block repeater_master row_height repeaters
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    foreach load $loads {
        set kept [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $output
        [$load getInst] setDoNotTouch $kept
    }
    $repeater setLocation $x [expr {$y / $row_height * $row_height}]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    return $output
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}
