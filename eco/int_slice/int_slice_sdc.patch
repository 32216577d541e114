--- a/constraints/int_slice.sdc
+++ b/constraints/int_slice.sdc
@@ -1,4 +1,4 @@
-# int_slice constraints, times in ps and capacitances in fF
+# int_slice constraints of the ECO revision, times in ps and capacitances in fF
 
 # MODE is func or shift for sign-off. The layout flow leaves it unset, so it
 # times the functional clock with scan_en free and hold repair sees the shift paths.
@@ -46,18 +46,18 @@
 source /opt/signoff/sdc.tcl
 set outside [at_mean_arrival clk_core]
 
-# packet in, credit and link (west): the top's 40% plus 80 ps for its buffer and wire
+# packet in, credit and link (west): the top's 50% plus 80 ps for its buffer and wire
 set pkt_in_ports [get_ports {pkt_in_data* pkt_in_valid pkt_in_sop pkt_in_eop pkt_in_empty* pkt_in_error}]
-set_input_delay {*}$outside -max 456 $pkt_in_ports
+set_input_delay {*}$outside -max 551 $pkt_in_ports
 set_input_delay {*}$outside -min 0 $pkt_in_ports
-set_output_delay {*}$outside -max 456 [get_ports {pkt_in_credit pkt_in_link}]
+set_output_delay {*}$outside -max 551 [get_ports {pkt_in_credit pkt_in_link}]
 set_output_delay {*}$outside -min 0 [get_ports {pkt_in_credit pkt_in_link}]
 
-# packet out and ready (east)
+# packet out and ready (east), with the same 50% and 80 ps
 set pkt_out_ports [get_ports {pkt_out_data* pkt_out_valid pkt_out_sop pkt_out_sop_segment* pkt_out_eop pkt_out_eop_byte* pkt_out_error}]
-set_output_delay {*}$outside -max 456 $pkt_out_ports
+set_output_delay {*}$outside -max 551 $pkt_out_ports
 set_output_delay {*}$outside -min 0 $pkt_out_ports
-set_input_delay {*}$outside -max 456 [get_ports pkt_out_ready]
+set_input_delay {*}$outside -max 551 [get_ports pkt_out_ready]
 set_input_delay {*}$outside -min 0 [get_ports pkt_out_ready]
 # pkt_out_link changes only around a core reset
 set_output_delay {*}$outside -max 300 [get_ports pkt_out_link]
