# ECO on the routed slice: the packet ports' paths against the 50% budgets

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(SLICE_ECO_START)
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SLICE_MIN_LAYER)-$::env(SLICE_MAX_LAYER) \
    -clock $::env(SLICE_CLOCK_WIRE_LAYER)-$::env(SLICE_MAX_LAYER)
set block [ord::get_db_block]
set margin $::env(SLICE_ECO_SETUP_MARGIN)

# This session loads the slow corner alone, as sign-off does, so that the port budgets
# count from the same register.
proc annotate_parasitics {} {
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $::build/eco_work.spef
    read_spef $::build/eco_work.spef
}
annotate_parasitics

# packet ports
set packet_groups [dict create \
    pkt_in_inputs [list -from [get_ports {pkt_in_data* pkt_in_valid pkt_in_sop pkt_in_eop pkt_in_empty* pkt_in_error}]] \
    pkt_in_outputs [list -to [get_ports {pkt_in_credit pkt_in_link}]] \
    pkt_out_outputs [list -to [get_ports {pkt_out_data* pkt_out_valid pkt_out_sop pkt_out_sop_segment* pkt_out_eop \
        pkt_out_eop_byte* pkt_out_error}]] \
    pkt_out_ready [list -from [get_ports pkt_out_ready]]]

proc group_slack {group} {
    set paths [find_timing_paths -path_delay max {*}[dict get $::packet_groups $group] -group_path_count 1]
    if {![llength $paths]} { error "no timed path in the packet group $group" }
    return [get_property [lindex $paths 0] slack]
}

proc packet_paths {slack} {
    set found {}
    foreach filter [dict values $::packet_groups] {
        lappend found {*}[find_timing_paths -path_delay max {*}$filter -group_path_count 100000 \
            -endpoint_path_count 4 -slack_max $slack]
    }
    return $found
}

set before [dict create]
foreach group [dict keys $packet_groups] {
    dict set before $group [group_slack $group]
}
set setup_before [worst_slack -max]

# starting cells, fillers aside
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set start [cell_state]

# Registers, clock gates, register files and the whole clock tree are left as they are.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Threshold-voltage swaps in place
# A cell of another threshold voltage has the same footprint and pins, so its wires stay.
# Every free cell on a packet path within the margin goes to the lowest one.
proc lowest_vt_master {master} {
    if {![regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL name]} { return "" }
    set fast [[ord::get_db] findMaster $name]
    return [expr {$fast eq "NULL" ? "" : $fast}]
}

for {set pass 1} {$pass <= 4} {incr pass} {
    set count 0
    foreach path [packet_paths $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[$inst isDoNotTouch]} continue
            set fast [lowest_vt_master [$inst getMaster]]
            if {$fast eq ""} continue
            $inst swapMaster $fast
            incr count
        }
    }
    puts "threshold swaps, pass $pass: $count cells"
    if {!$count} break
}
set swap_slacks [dict create]
foreach group [dict keys $packet_groups] {
    dict set swap_slacks $group [group_slack $group]
}

# Sizing
# What the swaps leave under the margin is sized up. Only packet paths lie there, since the
# base's other paths keep over 45 ps. No pin is swapped, no buffer is added or taken out, and
# the finish that would change the clock tree is left out. With buffering allowed, the repair
# added 68 buffers and resized 56 other cells to take the ready input's clock gate from 14.5
# to 20.8 ps on its own estimate. Sizing three cells alone came to 18.8 ps once routed.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffer_removal -skip_last_gasp -skip_buffering \
    -skip_size_down

# Only new cells and cells that changed their footprint or place are placed again. The
# others are locked, and get their own status back afterwards.
set db [ord::get_db]
set status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] start_master location
    if {[[$db findMaster $start_master] getWidth] == [[$inst getMaster] getWidth] && $location eq [$inst getLocation]} {
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}

# changed cells and the nets to route again
set changes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![dict exists $start $name]} {
        dict set changes $name [list added "" [$master getName]]
        continue
    }
    lassign [dict get $start $name] start_master location orient
    set kinds {}
    if {$start_master ne [$master getName]} {
        regsub {_ASAP7_75t_(R|L|SL)$} $start_master {} start_size
        regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} size
        lappend kinds [expr {$start_size eq $size ? "swapped" : "resized"}]
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend kinds moved
    }
    if {[llength $kinds]} {
        dict set changes $name [list [join $kinds ,] $start_master [$master getName]]
    }
}
set removed [lmap name [dict keys $start] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]

set rerouted [dict create]
dict for {name change} $changes {
    if {[lindex $change 0] eq "swapped"} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] 1
    }
}
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# route
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(SLICE_MIN_LAYER) \
    -top_routing_layer $::env(SLICE_MAX_LAYER) -verbose 1
set antenna_violations [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(SLICE_MIN_LAYER) \
        -top_routing_layer $::env(SLICE_MAX_LAYER) -verbose 1
    set antenna_violations [check_antennas -report_file $reports/eco_antenna.rpt]
}

# filler
filler_placement $::env(SLICE_FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, as in the base's final stage.
save_stage 6_final
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$::env(SLICE_FILL_CELLS)] $build/6_final.v
drt::check_drc -output_file $reports/eco_drc.rpt
set markers [$block findMarkerCategory DRC]
set drc_markers [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
file delete $build/eco_work.spef

# counts against the ECO allowance
# Instances are the cells of the netlist, taps and fillers aside.
set instances [llength [lmap name [dict keys $start] {
    expr {[string match TAPCELL_* [lindex [dict get $start $name] 0]] ? [continue] : $name}
}]]
set allowance [expr {int(0.02 * $instances)}]
set counts [dict create added 0 swapped 0 resized 0 moved 0]
dict for {name change} $changes {
    foreach kind [split [lindex $change 0] ,] {
        dict incr counts $kind
    }
}
set touched [expr {[dict size $changes] + [llength $removed]}]

set channel [open $reports/eco_changes.txt w]
dict for {name change} $changes {
    puts $channel "$name [join $change { }]"
}
foreach name $removed {
    puts $channel "$name removed"
}
puts $channel "end of report"
close $channel

set channel [open $reports/eco_counts.txt w]
puts $channel "instances $instances"
puts $channel "allowance $allowance"
dict for {kind count} $counts {
    puts $channel "cells_$kind $count"
}
puts $channel "cells_removed [llength $removed]"
puts $channel "cells_changed [dict size $changes]"
puts $channel "nets_rerouted [dict size $rerouted]"
puts $channel "setup_margin_ps $margin"
foreach group [dict keys $packet_groups] {
    puts $channel [format "%s_slack_ps %.1f base, %.1f after swaps, %.1f final" $group \
        [dict get $before $group] [dict get $swap_slacks $group] [group_slack $group]]
}
puts $channel [format "setup_wns_ps %.1f base, %.1f final" $setup_before [worst_slack -max]]
puts $channel "antenna_violations $antenna_violations"
puts $channel "drc_markers $drc_markers"
puts $channel "cells_touched $touched"
close $channel

if {$touched > $allowance} {
    error "the ECO touches $touched instances, over the allowance of $allowance"
}
