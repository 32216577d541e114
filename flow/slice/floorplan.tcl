# Slice floorplan: outline, register file macros, pins and taps

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SLICE_NETLIST)
link_design $::env(SLICE)
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM)/setRC.tcl

# outline
set core_width $::env(SLICE_CORE_WIDTH)
set core_height $::env(SLICE_CORE_HEIGHT)
set margin $::env(SLICE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# register file macros
# Lanes 0 to 3 against the south core edge, 4 to 7 against the north one,
# in the middle of the slice. The LEF has the pins on the west edge, so R0
# faces them toward the write and read logic. The gap west of each macro
# takes its pin escape and the hold buffers that its inputs will need.
# Macros sit on the M4 track pitch so that their pins land on tracks.
set macro_list [lsort -dictionary -index 0 [lmap inst [macros] {list [$inst getName] $inst}]]
if {[llength $macro_list] != 8} {
    error "expected 8 register file macros, found [llength $macro_list]"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width [expr {[[[lindex $macro_list 0 1] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macro_list 0 1] getMaster] getHeight] / double($dbu)}]
set lane_gap $::env(SLICE_LANE_GAP)
set group_width [expr {4 * $macro_width + 3 * $lane_gap}]
set site_width 0.054
set m4_pitch 0.048
set x_first [expr {$margin + round(($core_width - $group_width) / 2 / $site_width) * $site_width}]
set y_south [expr {ceil($margin / $m4_pitch) * $m4_pitch}]
set y_north [expr {floor(($margin + $core_height - $macro_height) / $m4_pitch) * $m4_pitch}]

set index 0
foreach entry $macro_list {
    set inst [lindex $entry 1]
    set column [expr {$index % 4}]
    set y [expr {$index < 4 ? $y_south : $y_north}]
    set x [expr {$x_first + $column * round(($macro_width + $lane_gap) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}

# pins
set corner_gap 2.0
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
    -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports pkt_in_*] -region left:*
set_io_pin_constraint -pin_names [get_ports pkt_out_*] -region right:*
set north_ports {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {![string match pkt_in_* $name] && ![string match pkt_out_* $name] && $name ne "clk_core"} {
        lappend north_ports $port
    }
}
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $corner_gap -min_distance 2 -min_distance_in_tracks

# taps and row keep-out around the macros
set halo $::env(SLICE_MACRO_HALO)
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -distance 25 -halo_width_x $halo -halo_width_y $halo

run_hook floorplan
save_stage 2_1_floorplan
report_design_area
