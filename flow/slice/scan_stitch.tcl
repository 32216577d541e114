# Stitch the scan flops into chains by location

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SLICE_SCAN_CHAINS)
set scan_enable [[$block findBTerm scan_en] getNet]

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[location $inst] $inst]
    }
}

# The die is cut into as many vertical strips as chains, each with the
# same number of flops. Inside a strip the chain runs in columns about
# 3 um wide, down the even ones and up the odd ones.
set flops [lsort -integer -index 0 $flops]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width [expr {3 * $dbu}]
set total [llength $flops]
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set strip_left [lindex $strip 0 0]
    set ordered {}
    foreach entry $strip {
        lassign $entry x y inst
        set column [expr {($x - $strip_left) / $column_width}]
        set key [expr {$column % 2 ? $y : -$y}]
        lappend ordered [list $column $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $ordered {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [net_of $inst QN]
    }

    # The chain drives its scan_out port through a buffer, in place of the
    # tie cell that the RTL's constant left there. The buffer marks the chain's end, so
    # repair must keep it: in run s17 it was swapped for two inverters.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [location [lindex $ordered end 2]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    puts $report "chain $chain length [llength $ordered] first [[lindex $ordered 0 2] getName] last [[lindex $ordered end 2] getName]"
}

# Clock gates that synthesis inserted have their test enable tied off.
# They go on scan_en too, so shift clocks every register.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set constant 0
    if {$net eq "NULL"} {
        set constant 1
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set constant 1
            }
        }
    }
    if {$constant} {
        if {$net ne "NULL"} {
            $se disconnect
        }
        $se connect $scan_enable
        incr gates
    }
}
puts $report "clock_gates_on_scan_enable $gates"
close $report

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

detailed_placement
run_hook scan_stitch
save_stage 3_2_scan_stitch
