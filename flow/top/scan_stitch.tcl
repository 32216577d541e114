# Stitch the top's scan flops into chains by location

set db [ord::get_db]
set block [ord::get_db_block]

# The clock port behind a register, through clock gates, buffers and inverters
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set flops(clk_core) {}
set flops(clk_tod) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![info exists flops($root)]} { error "scan stitch: [$inst getName] is clocked from '$root'" }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $x $y $inst]
}

# clk_core takes chains 8 to 11, each a quarter of its flops by height, and clk_tod takes
# chain 12. The clk_axi registers sit behind the divider's gate on clk_core and join the
# core chains, since shift holds that gate open. Inside a chain each flop links to the
# nearest one not yet taken, starting from the north, where the scan pins are.
set groups {}
set core_flops [lsort -integer -decreasing -index 1 $flops(clk_core)]
set total [llength $core_flops]
for {set part 0} {$part < 4} {incr part} {
    lappend groups [expr {8 + $part}] [lrange $core_flops [expr {$part * $total / 4}] [expr {($part + 1) * $total / 4 - 1}]]
}
lappend groups 12 [lsort -integer -decreasing -index 1 $flops(clk_tod)]

set report [open $out_dir/reports/scan_chains.txt w]
foreach {chain members} $groups {
    set ordered {}
    set current [lindex $members 0]
    set left [lrange $members 1 end]
    while {1} {
        lappend ordered [lindex $current 2]
        if {![llength $left]} break
        lassign $current x y
        set best 0
        set best_distance ""
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set current [lindex $left $best]
        set left [lreplace $left $best $best]
    }

    # Head: the port buffer's output, or the port net where nothing was buffered
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    foreach term [$previous getITerms] {
        if {[$term getIoType] eq "INPUT"} {
            set buffer [$term getInst]
            set previous [[$buffer findITerm Y] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
                [$buffer findITerm Y] connect $previous
            }
        }
    }
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_QN"]
            $output connect $previous
        }
    }

    # Tail: the tie cell that the RTL's constant left behind the scan_out buffers gives way
    # to the chain.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set joined 0
    for {set depth 0} {$depth < 8 && !$joined} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "scan stitch: scan_out\[$chain\] is not driven through buffers"
        }
        set input [$driver findITerm A]
        set net [$input getNet]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
                $input disconnect
                $input connect $previous
                set joined 1
            }
        }
    }
    if {!$joined} { error "scan stitch: no constant found behind scan_out\[$chain\]" }

    puts $report "chain $chain length [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
}
close $report

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}
puts "scan stitch: [llength $flops(clk_core)] flops in clk_core, [llength $flops(clk_tod)] in clk_tod"
