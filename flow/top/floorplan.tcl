# Top floorplan: slice column, channels, strips, pins and unit fences

source [file dirname [info script]]/common.tcl

read_verilog $::env(TOP_NETLIST)
link_design arouca_int
source [file dirname [info script]]/scan_swap.tcl
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set slice_master [$db findMaster int_slice]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Column geometry
# Channel S lies below slice 0 and channel n just north of slice n. Channels are whole
# rows, TOP_CHANNEL_UM wide. The slices sit on a 0.432 um grid in x and 0.048 um in y,
# which puts their edge pins on the top's M4 and M5 tracks, with at least 0.1 um between
# a slice and the nearest rail.
# The core sits one row and four sites inside the die, so that rails and straps stay on it.
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set slice_x [expr {int(ceil(12.0 * $dbu / 432)) * 432}]
set die_width [expr {int(ceil(double($slice_x + $slice_width + 12 * $dbu) / $site_width)) * $site_width}]
set slice_gap [expr {$dbu / 10}]
set channel_names {S 0 1 2 3 4 5 6 7}
set channel_um $::env(TOP_CHANNEL_UM)
set y $margin_y
foreach name $channel_names um $channel_um {
    set span [expr {$um * $dbu - 2 * $slice_gap}]
    set rows [expr {$um > 10 ? int(floor(double($span) / $row_height)) : int(ceil(double($span) / $row_height))}]
    set channel_low($name) $y
    set channel_high($name) [expr {$y + $rows * $row_height}]
    set y $channel_high($name)
    if {$name ne "7"} {
        set slice_index [expr {$name eq "S" ? 0 : $name + 1}]
        set slice_y($slice_index) [expr {int(ceil(double($y + $slice_gap) / 48)) * 48}]
        set top [expr {$slice_y($slice_index) + $slice_height + $slice_gap - $margin_y}]
        set y [expr {$margin_y + int(ceil(double($top) / $row_height)) * $row_height}]
    }
}
set die_height [expr {$y + $margin_y}]
# The north band counts from slice 7 to the die's edge, so the die ends there when the
# rows and the slice grid would make the band wider than TOP_CHANNEL_UM (12.04 um for 12 um,
# run t41). The top row keeps at least 0.1 um to the edge.
set north_edge [expr {$slice_y(7) + $slice_height + round([lindex $channel_um end] * $dbu)}]
if {$north_edge < $y + $dbu / 10} { error "channel 7 leaves no room above the top row" }
set die_height [expr {min($die_height, $north_edge)}]
set core_top $y
puts [format "die %.3f x %.3f um, west strip %.3f um, east strip %.3f um, slice %.3f x %.3f um" \
    [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
    [expr {double($slice_x) / $dbu}] [expr {double($die_width - $slice_x - $slice_width) / $dbu}] \
    [expr {double($slice_width) / $dbu}] [expr {double($slice_height) / $dbu}]]

set die_um [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set core_um [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
    [expr {double($die_width - $margin_x) / $dbu}] [expr {double($core_top) / $dbu}]]
initialize_floorplan -die_area $die_um -core_area $core_um -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# Slices, all R0
for {set n 0} {$n < 8} {incr n} {
    set slice [$block findInst u_slice_$n]
    $slice setOrient R0
    $slice setLocation $slice_x $slice_y($n)
    $slice setPlacementStatus FIRM
    odb::dbBlockage_create $block $slice_x $slice_y($n) [expr {$slice_x + $slice_width}] [expr {$slice_y($n) + $slice_height}]
}

# Rows stop four sites short of the slices' sides, since rails that end on a slice's edge
# touch its obstruction, which the router counts as a short.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {4.0 * $site_width / $dbu}] -halo_width_y 0

# Pins
# Every pin has a fixed place and each bus lies in bit order, so that no pin moves with
# the netlist. The packet pins line up with the slice pins that they meet.
proc port_bits {pattern} {
    set entries {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {$name eq $pattern} {
            lappend entries [list $name -1]
        } elseif {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> bit]} {
            lappend entries [list $name $bit]
        }
    }
    if {![llength $entries]} { error "no port named $pattern" }
    lmap entry [lsort -integer -index 1 $entries] {lindex $entry 0}
}

proc tracks {layer axis low high} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set inside {}
    foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        if {$position >= $low && $position <= $high} { lappend inside $position }
    }
    return $inside
}

set ::pin_size {M4 {0.084 0.024} M6 {0.069 0.032} M5 {0.024 0.084}}
proc place_at {name layer x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [dict get $::pin_size $layer] -force_to_die_boundary
}

# Packet ports, each at the height of its slice pin
set west_x [expr {$dbu * 42 / 1000}]
set east_x [expr {$die_width - $dbu * 42 / 1000}]
for {set n 0} {$n < 8} {incr n} {
    foreach term [$block getBTerms] {
        if {![string match pkt_in${n}_* [$term getName]] && ![string match pkt_out${n}_* [$term getName]]} continue
        set slice_pin ""
        foreach iterm [[$term getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set slice_pin $iterm }
        }
        if {$slice_pin eq ""} { error "[$term getName] meets no slice pin" }
        set box [$slice_pin getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        place_at [$term getName] M4 [expr {[string match pkt_in* [$term getName]] ? $west_x : $east_x}] $y
    }
}

# Metadata pins enter at mid-west, two links to a channel mouth, the lower link to the
# south. They take the M4 and M6 tracks of the mouth in turn, from south to north.
for {set mouth 2} {$mouth < 6} {incr mouth} {
    set slots {}
    foreach layer {M4 M6} {
        foreach y [tracks $layer y $channel_low($mouth) $channel_high($mouth)] { lappend slots [list $layer $y] }
    }
    set slots [lsort -integer -index 1 $slots]
    set names {}
    foreach link [list [expr {2 * ($mouth - 2)}] [expr {2 * ($mouth - 2) + 1}]] {
        foreach pattern [list md${link}_data md${link}_valid md${link}_ready md${link}_link] { lappend names {*}[port_bits $pattern] }
    }
    if {[llength $names] > [llength $slots]} { error "channel $mouth has [llength $slots] pin tracks for [llength $names] pins" }
    set spacing [expr {double([llength $slots] - 1) / ([llength $names] - 1)}]
    set index 0
    foreach name $names {
        lassign [lindex $slots [expr {int(round($index * $spacing))}]] layer y
        place_at $name $layer [expr {[string equal $layer M4] ? $west_x : $dbu * 34 / 1000}] $y
        incr index
    }
}

set middle [expr {$die_height / 2}]
set clock_y [lindex [tracks M6 y $middle [expr {$middle + $dbu}]] 0]
place_at clk_core M6 [expr {$dbu * 34 / 1000}] $clock_y

# North pins, each group spread evenly over its span: AXI4-Lite over the west half and
# the time of day over the east half, by channel and in bit order, the resets between
# them, and the scan pins over the west strip. Left to themselves the AXI4-Lite pins
# gathered at x 60 to 110 um, and the wiring between them and their units overflowed the
# 12 um north channel there (run t39).
set ::north_y [expr {$die_height - $dbu * 42 / 1000}]
proc spread_north {patterns low high} {
    set names {}
    foreach pattern $patterns { lappend names {*}[port_bits $pattern] }
    set slots [tracks M5 x $low $high]
    set spacing [expr {double([llength $slots] - 1) / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        place_at $name M5 [lindex $slots [expr {int(round($index * $spacing))}]] $::north_y
        incr index
    }
}
spread_north {axi_aclk axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
    axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp} \
    $slice_x [expr {$slice_x + $slice_width * 45 / 100}]
spread_north {clk_tod tod_valid tod_time} \
    [expr {$slice_x + $slice_width * 55 / 100}] [expr {$slice_x + $slice_width}]
spread_north {rst_core_n rst_axi_n rst_tod_n} \
    [expr {$slice_x + $slice_width * 47 / 100}] [expr {$slice_x + $slice_width * 53 / 100}]
spread_north {scan_en scan_in scan_out} [expr {2 * $dbu}] [expr {$slice_x - $dbu}]

set unplaced [lmap term [$block getBTerms] {
    if {[llength [$term getBPins]]} continue
    $term getName
}]
if {[llength $unplaced]} { error "ports without a pin place: $unplaced" }

# Unit fences
# Each channel's units are fenced into their channel, and the fences are taken off after
# the first legal placement so that repair and tree buffers can use any free row.
# Each metadata stage sits in the channel that TOP_MD_STAGE_CHANNELS gives its link, over
# its slice's md pins or one slice south of them. With the stages of links 4 to 7 in
# channel 3, that channel held 58% of its area in cells at 12 um and global route
# overflowed by 11,891 (run t37).
# The units of the mouth channels (2 to 5) keep 30 um east of the strip, which the md port
# buffers and the runs leaving them fill. With the units there as well, detailed route left
# 9 to 41 shorts at channel 2's west end (runs t43 and t45a), and none without them (t45b).
set fence_names $channel_names
foreach name $channel_names {
    set west [expr {$name in {2 3 4 5} ? $slice_x + 30 * $dbu : $margin_x}]
    set fence_box($name) [list $west $channel_low($name) [expr {$die_width - $margin_x}] $channel_high($name)]
}
set units {}
for {set n 0} {$n < 8} {incr n} {
    lappend units "gen_port\[$n\].u_md_stage" [lindex $::env(TOP_MD_STAGE_CHANNELS) $n]
    foreach unit {u_port_regs u_util_meter u_reg_bus_stage} { lappend units "gen_port\[$n\].$unit" $n }
    foreach tap {stage3_port stage4_port} { lappend units "u_reset_pipeline.$tap\[$n\]" $n }
}
lappend units u_ts_spine.north 5 u_ts_spine.south 2 u_reset_pipeline.stage2_north 5 u_reset_pipeline.stage2_south 2
foreach unit {u_axi_slave u_clock_divider u_global_regs u_tod_sync u_timestamp u_reset_core u_reset_axi u_reset_tod u_reset_pipeline} {
    lappend units $unit 7
}

proc unit_prefix {name prefix} {
    set plain [string map {\\ {}} $name]
    expr {[string equal -length [string length $prefix] $plain $prefix] \
          && ![string is alnum [string index $plain [string length $prefix]]]}
}

foreach name $fence_names {
    set channel_region($name) [odb::dbRegion_create $block channel_$name]
    $channel_region($name) setRegionType EXCLUSIVE
    odb::dbBox_create $channel_region($name) {*}$fence_box($name)
    set channel_group($name) [odb::dbGroup_create $channel_region($name) channel_$name]
}
set channel_of {}
set free {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set channel ""
    foreach {prefix unit_channel} $units {
        if {[unit_prefix [$inst getName] $prefix]} {
            set channel $unit_channel
            break
        }
    }
    if {$channel eq ""} {
        lappend free $inst
    } else {
        dict set channel_of [$inst getName] $channel
    }
}

# Synthesis flattens the combinational cells into anonymous names, so each of them joins
# the channel that most of its neighbours belong to. Clock and wide nets cast no vote, nor
# do the reset taps, which reach units in other channels.
set reset_nets {}
for {set depth 0} {$depth < 4} {incr depth} {
    foreach inst [$block getInsts] {
        set inverter [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
        if {![string match u_reset_* [$inst getName]] && !$inverter} continue
        set input_reset 0
        set outputs {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL"} continue
            if {[$term getIoType] eq "OUTPUT"} {
                lappend outputs [$net getName]
            } elseif {[dict exists $reset_nets [$net getName]]} {
                set input_reset 1
            }
        }
        if {!$inverter || $input_reset} {
            foreach name $outputs { dict set reset_nets $name 1 }
        }
    }
}
for {set round 0} {$round < 6 && [llength $free]} {incr round} {
    set still_free {}
    foreach inst $free {
        set votes {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            if {[dict exists $reset_nets [$net getName]]} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {[dict exists $channel_of $name]} { dict incr votes [dict get $channel_of $name] }
            }
        }
        if {[dict size $votes]} {
            set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
            dict set channel_of [$inst getName] [lindex $ranked 0]
        } else {
            lappend still_free $inst
        }
    }
    set free $still_free
}

dict for {name channel} $channel_of {
    $channel_group($channel) addInst [$block findInst $name]
}
puts "fenced [dict size $channel_of] cells into channels, [llength $free] left free"
foreach name $fence_names {
    if {[llength [$channel_group($name) getInsts]] == 0} {
        odb::dbGroup_destroy $channel_group($name)
        odb::dbRegion_destroy $channel_region($name)
    }
}

save_stage 1_floorplan
