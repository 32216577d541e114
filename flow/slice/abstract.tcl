# Slice views for the top: LEF, and Liberty of one corner

source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_3_place.odb
read_sdc $::env(SLICE_VIEW_SDC)
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

set views $build/abstract
file mkdir $views
write_timing_model -library_name $::env(SLICE)_$corner $views/$::env(SLICE)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $views/$::env(SLICE).lef
}
