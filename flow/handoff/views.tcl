# One routed level at one corner: clock figures and clock tree, and for the top its own views

source [file join [file dirname [info script]] read_level.tcl]
set block [ord::get_db_block]
set design [$block getName]
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
file mkdir $work

# The views SDC has no driving cell on the inputs, which a timing model would count
# into every arc, and it times the functional mode.
set ::clock_tree_built 1
set MODE func
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# timing views and abstract
if {$::env(HANDOFF_VIEWS) ne ""} {
    file mkdir $::env(HANDOFF_VIEWS)
    write_timing_model -library_name ${design}_$corner $::env(HANDOFF_VIEWS)/${design}_$corner.lib
    # Nothing of the chip is routed over the block, so every layer in use is blocked
    # whole. The supply pins are the M9 straps.
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_VIEWS)/$design.lef
    }
}

# Clock arrival at every sink, late and rising
# Registers and hard macros are counted apart, because a macro's pin latency stops at
# its boundary and the tree inside it is in its own view.
set channel [open $work/clock_$corner.txt w]
puts $channel "corner $corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        if {![catch {get_property $source arrival_max_rise} arrival] && [string is double -strict $arrival]} {
            puts $channel [format "source %s %s %.2f" $name [get_full_name $source] $arrival]
        }
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
        puts $channel [format "sink %s %s %s %.2f" $name $kind [get_full_name $pin] $arrival]
    }
}
close $channel

# Buffers, inverters and clock gates carry the tree, and every other cell on it is a sink.
proc is_tree_cell {inst} {
    set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[llength $cells] == 0} {
        return 0
    }
    set cell [lindex $cells 0]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]}
}

# The clock tree is the same at every corner: its cells, its nets' wires and the leaf
# that drives each sink
if {$corner eq "SS"} {
    set channel [open $work/tree.txt w]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                lappend nets [$port getNet]
            }
        }
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set leaf [[$term getInst] getName]
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            puts $channel [format "net %s %.3f %d" [$net getName] [expr {double([$wire getLength]) / $dbu}] [$wire length]]
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[is_tree_cell $inst]} {
                lassign [$inst getLocation] x y
                puts $channel [format "cell %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                puts $channel "sink [$inst getName]/[[$term getMTerm] getName] $leaf"
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                puts $channel "sink [$port getName] $leaf"
            }
        }
    }
    close $channel
}
