# int_slice constraints, times in ps and capacitances in fF

# MODE is func or shift for sign-off. The layout flow leaves it unset, so it
# times the functional clock with scan_en free and hold repair sees the shift paths.
if {![info exists MODE]} {
    if {[info exists ::env(MODE)]} {
        set MODE $::env(MODE)
    } else {
        set MODE flow
    }
}

# clk_core
if {$MODE eq "shift"} {
    set core_period 10000
} else {
    set core_period 941
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macros have a typical view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# scan enable
if {$MODE eq "func"} {
    # Functional mode runs with the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$MODE eq "shift"} {
    # Shift mode holds the scan enable high, so every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# packet in, credit and link (west): the top's 40% plus 80 ps for its buffer and wire
set pkt_in_ports [get_ports {pkt_in_data* pkt_in_valid pkt_in_sop pkt_in_eop pkt_in_empty* pkt_in_error}]
set_input_delay {*}$outside -max 456 $pkt_in_ports
set_input_delay {*}$outside -min 0 $pkt_in_ports
set_output_delay {*}$outside -max 456 [get_ports {pkt_in_credit pkt_in_link}]
set_output_delay {*}$outside -min 0 [get_ports {pkt_in_credit pkt_in_link}]

# packet out and ready (east)
set pkt_out_ports [get_ports {pkt_out_data* pkt_out_valid pkt_out_sop pkt_out_sop_segment* pkt_out_eop pkt_out_eop_byte* pkt_out_error}]
set_output_delay {*}$outside -max 456 $pkt_out_ports
set_output_delay {*}$outside -min 0 $pkt_out_ports
set_input_delay {*}$outside -max 456 [get_ports pkt_out_ready]
set_input_delay {*}$outside -min 0 [get_ports pkt_out_ready]
# pkt_out_link changes only around a core reset
set_output_delay {*}$outside -max 300 [get_ports pkt_out_link]
set_output_delay {*}$outside -min 0 [get_ports pkt_out_link]

# metadata link from the md_stage in the top channel, up to 350 um of M7
set md_ports [get_ports {md_data* md_valid}]
set_input_delay {*}$outside -max 450 $md_ports
set_input_delay {*}$outside -min 0 $md_ports
set_output_delay {*}$outside -max 450 [get_ports md_ready]
set_output_delay {*}$outside -min 0 [get_ports md_ready]

# timestamp from the spine
set_input_delay {*}$outside -max 400 [get_ports ts_ns*]
set_input_delay {*}$outside -min 0 [get_ports ts_ns*]

# configuration, utilization, register bus and reset (north)
set north_inputs [get_ports {cfg_* tx_util* reg_req reg_write reg_addr* reg_wdata* rst_core_n}]
set_input_delay {*}$outside -max 300 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set north_outputs [get_ports {reg_rdata* reg_ack tx_bytes*}]
set_output_delay {*}$outside -max 300 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# scan
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
