# The constraints of one mode as the timer resolves them on a netlist, with the netlist's ports

set out_dir $::env(PORT_DELAYS_OUT)
file mkdir $out_dir

foreach lib $::env(PORT_DELAYS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_DELAYS_NETLIST)
link_design $::env(PORT_DELAYS_TOP)

# Sign-off reads the constraints with scan enable held, whatever the layout flow exports.
set ::MODE $::env(PORT_DELAYS_MODE)
set ::SCAN_EN_FREE 0
read_sdc $::env(PORT_DELAYS_SDC)
write_sdc $out_dir/resolved.sdc

set ports [open $out_dir/ports.txt w]
foreach port [all_inputs] {
    puts $ports "input [get_full_name $port]"
}
foreach port [all_outputs] {
    puts $ports "output [get_full_name $port]"
}
puts $ports end
close $ports
