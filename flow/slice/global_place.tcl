# Timing-driven global placement at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_pdn

set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SLICE_MIN_LAYER)-$::env(SLICE_MAX_LAYER)

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The register file clock pins stay on clk_core here. The clock is ideal
# until the tree is built, so their read paths are timed as they will be.
global_placement -timing_driven -density $::env(SLICE_PLACE_DENSITY)

run_hook global_place
save_stage 3_1_global_place
