# Scan twins for the top's own flops, and clock gates on scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded $::env(TOP_SCAN_EXCLUDE)

# SI stays open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
            lappend kept "$name $master"
        }
        continue
    }
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        lappend kept "$name $master"
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Synthesis ties the test enable of the clock gates it inferred. Shift must clock every
# register, so those gates go on scan_en as well.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} continue
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {!$tied} continue
    if {$net ne "NULL"} { $enable disconnect }
    $enable connect $scan_enable
    incr gates
}

set report [open $out_dir/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "clock_gates_on_scan_enable $gates"
foreach entry $kept { puts $report "nonscan $entry" }
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] kept, $gates clock gates moved to scan_en"
