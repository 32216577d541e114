# Libraries and settings shared by the slice stages

set build $::env(SLICE_DIR)
set reports $build/reports
file mkdir $reports

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# One corner a session, the slow one unless SLICE_CORNER names another.
# From the clock tree on, SLICE_CORNERS loads several side by side.
# The register files have a typical view only, which every corner takes.
set corner [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "SS"}]
set corner_names {SS slow TT typical FF fast}
if {[info exists ::env(SLICE_CORNERS)] && ![info exists ::env(SLICE_CORNER)]} {
    define_corners {*}[lmap kit_corner $::env(SLICE_CORNERS) {dict get $corner_names $kit_corner}]
    foreach kit_corner $::env(SLICE_CORNERS) {
        foreach lib [concat $::env(LAYOUT_LIBS_$kit_corner) $::env(MACRO_LIBS)] {
            read_liberty -corner [dict get $corner_names $kit_corner] $lib
        }
    }
} else {
    foreach lib [concat $::env(LAYOUT_LIBS_$corner) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}
set_thread_count $::env(THREADS)

proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(SLICE_SDC)
    source $::env(PLATFORM)/setRC.tcl
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# A report closes with a line of its own, so a check can tell a report
# that was cut short.
proc write_report {name command} {
    with_output_to_variable text { uplevel #0 $command }
    set channel [open $::reports/$name w]
    puts $channel $text
    puts $channel "end of report"
    close $channel
}
