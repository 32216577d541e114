# Libraries, abstracts and run settings shared by the top's stages

set platform $::env(PLATFORM)
set out_dir $::env(TOP_OUT)
file mkdir $out_dir $out_dir/reports
set_thread_count $::env(THREADS)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
# One corner a session, the slow one unless TOP_CORNER names another
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
foreach lib [concat $::env(LAYOUT_LIBS_$corner) $::env(SLICE_LIB_$corner)] {
    read_liberty $lib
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
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}
