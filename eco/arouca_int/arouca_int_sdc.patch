--- a/constraints/arouca_int.sdc
+++ b/constraints/arouca_int.sdc
@@ -70,8 +70,8 @@
 # traffic and are held to a fifth of the 10 ns period, like the scan ports.
 set shift_delay 2000
 
-# Packet ports
-set packet_delay [expr {$mode eq "func" ? 376.4 : $shift_delay}]
+# Packet ports, at the ECO revision's 50%
+set packet_delay [expr {$mode eq "func" ? 470.5 : $shift_delay}]
 set packet_in [get_ports {pkt_in*_data* pkt_in*_valid pkt_in*_sop pkt_in*_eop pkt_in*_empty* pkt_in*_error pkt_out*_ready}]
 set packet_out [get_ports {pkt_in*_credit pkt_in*_link pkt_out*_data* pkt_out*_valid pkt_out*_sop pkt_out*_sop_segment* pkt_out*_eop pkt_out*_eop_byte* pkt_out*_error pkt_out*_link}]
 set_input_delay {*}$core_outside -max $packet_delay $packet_in
