# Libraries and settings shared by the slice stages

set build $::env(SLICE_DIR)
set reports $build/reports
file mkdir $reports

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# One corner a session, the slow one unless SLICE_CORNER names another.
# The register files have a typical view only, which every corner takes.
set corner [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "SS"}]
foreach lib [concat $::env(LAYOUT_LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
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
