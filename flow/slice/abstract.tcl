# Slice views for the top: LEF, and Liberty of one corner

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $build/6_final.odb
read_sdc $::env(SLICE_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set views $build/abstract
file mkdir $views
write_timing_model -library_name $::env(SLICE)_$corner $views/$::env(SLICE)_$corner.lib

# The top routes only M7 over the slice, so every layer that the slice uses
# is blocked whole. The supply pins are the M6 straps.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(SLICE).lef
}
