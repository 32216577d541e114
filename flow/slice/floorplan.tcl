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
# Every pin has a fixed place, and each bus lies in bit order, so that a change of the
# netlist moves no pin. Left to the pin placer, the mended netlist moved 175 of the 192
# md_data pins, and the top's metadata stages and clock tree followed them (run t74).
# North pins take every sixth M5 track. In rows of every second track, as the pin placer
# packed them, the top's runs to eight slices crowded the same 20 um of M7 and global route
# overflowed (run t85). The packet pins take every third M4 track, which spreads them over
# the height of both macro rows.
# The ports of one name in bit order, or of a bit range such as md_data[0:95]
proc port_bits {pattern} {
    set low 0
    set high 1000000
    regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> pattern low high
    set entries {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {$name eq $pattern} {
            lappend entries [list $name -1]
        } elseif {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> bit] && $bit >= $low && $bit <= $high} {
            lappend entries [list $name $bit]
        }
    }
    if {![llength $entries]} { error "no port named $pattern" }
    lmap entry [lsort -integer -index 1 $entries] {lindex $entry 0}
}

proc tracks {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}
}

# A row of pins along one edge, from first_um on, one every pitch tracks.
proc place_row {edge first_um pitch patterns} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    if {$edge eq "north"} {
        lassign {M5 x {0.024 0.084}} layer axis size
    } else {
        lassign {M4 y {0.084 0.024}} layer axis size
    }
    set positions [tracks $layer $axis]
    set track 0
    while {[lindex $positions $track] < $first_um * $dbu} { incr track }
    foreach pattern $patterns {
        foreach name [port_bits $pattern] {
            if {[info exists ::pin_at($edge,$track)]} {
                error "$name would share a track with $::pin_at($edge,$track)"
            }
            set ::pin_at($edge,$track) $name
            set ::placed_pin($name) 1
            set along [expr {double([lindex $positions $track]) / $dbu}]
            switch $edge {
                north { set location [list $along [expr {[$die yMax] / double($dbu) - 0.042}]] }
                west  { set location [list 0.042 $along] }
                east  { set location [list [expr {[$die xMax] / double($dbu) - 0.042}] $along] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
            incr track $pitch
        }
    }
    set last [expr {double([lindex $positions [expr {$track - $pitch}]]) / $dbu}]
    puts [format "%s pins %s from %.3f to %.3f um" $edge [lindex $patterns 0] $first_um $last]
}

# The clock enters at the middle of the north edge, over the slice's clock tree root.
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
    -force_to_die_boundary

# Packet in and out: the low half of the beat toward the south macro row (lanes 0 to 3),
# the high half toward the north row, the sideband between them. The top's packet pins
# line up with these.
place_row west 8.0 3 {pkt_in_data[0:255] pkt_in_valid pkt_in_sop pkt_in_eop pkt_in_empty pkt_in_error
    pkt_in_credit pkt_in_link pkt_in_data[256:511]}
place_row east 8.0 3 {pkt_out_data[0:255] pkt_out_valid pkt_out_ready pkt_out_sop pkt_out_sop_segment
    pkt_out_eop pkt_out_eop_byte pkt_out_error pkt_out_link pkt_out_data[256:511]}

# North edge, west to east: scan, then the register bus over the counters, the parser's
# configuration, the metadata link over its queue up to the clock pin, and east of the
# clock the record's fields (timestamp, identifiers, utilization).
place_row north 2.0 6 {scan_in scan_en scan_out}
place_row north 8.0 6 {rst_core_n reg_req reg_write reg_addr reg_wdata reg_rdata reg_ack}
place_row north 30.0 6 {cfg_insert_enable cfg_udp_port}
place_row north 36.0 6 {md_valid md_ready md_data}
place_row north 94.2 6 {ts_ns cfg_node_id cfg_port_id_l1 cfg_port_id_l2 tx_util tx_bytes}
set unplaced [lmap term [[ord::get_db_block] getBTerms] {
    if {[info exists ::placed_pin([$term getName])] || [$term getName] eq "clk_core"} continue
    $term getName
}]
if {[llength $unplaced]} { error "ports without a pin place: $unplaced" }

# taps and row keep-out around the macros
set halo $::env(SLICE_MACRO_HALO)
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -distance 25 -halo_width_x $halo -halo_width_y $halo

run_hook floorplan
save_stage 2_1_floorplan
report_design_area
