# The ECO's routed database with the threshold-voltage swaps, its netlist and parasitics

source [file dirname [info script]]/common.tcl
load_stage 6_route
set block [ord::get_db_block]

set channel [open $out_dir/reports/eco_vt_swaps.txt]
set swapped 0
foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "swap $line names nothing" }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    incr swapped
}
close $channel

# The route stage's counts, with the swaps added. Each swap counts as a touched instance,
# also where the ECO had already added or moved the cell.
set channel [open $out_dir/reports/eco_route_counts.txt]
set counts [dict create {*}[read $channel]]
close $channel
dict set counts cells_swapped $swapped
dict set counts touched [expr {[dict get $counts touched] + $swapped}]
set channel [open $out_dir/reports/eco_counts.txt w]
dict for {key value} $counts { puts $channel "$key $value" }
close $channel
if {[dict get $counts touched] > [dict get $counts allowed]} {
    error "the ECO touches [dict get $counts touched] instances, over the [dict get $counts allowed] allowed"
}

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$::env(TOP_FILL_CELLS)] $out_dir/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
