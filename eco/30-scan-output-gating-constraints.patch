--- a/constraints/grebe.sdc
+++ b/constraints/grebe.sdc
@@ -66,7 +66,8 @@
 # get hold repair beside the functional ones. Both are timed on clk, and their
 # paths into pclk flops fall under the crossing bound below. Chains 35 to 0
 # shift on clk and chain 36 on pclk, and each chain port takes the budget of
-# its clock's interface.
+# its clock's interface. Every scan output is gated by scan_en, so in the
+# functional mode the outputs are constant and need no exception.
 set test_inputs [get_ports {scan_en test_mode}]
 set_input_delay {*}$core -max 400 $test_inputs
 set_input_delay {*}$core -min 0 $test_inputs
@@ -81,14 +82,6 @@
 set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
 set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
 set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
-
-# The scan outputs carry data only in shift, where grebe_shift.sdc times them
-# at 10 ns against the 3 ns budget, and nothing reads them in functional use.
-# Their path from a partition's last chain flop spends the partition's own
-# output budget and the top's, so here they take the 11 core cycles of the
-# shift period, and hold stays at the launching edge.
-set_multicycle_path -setup 11 -to [get_ports $core_scan_out]
-set_multicycle_path -hold 10 -to [get_ports $core_scan_out]
 set_input_delay {*}$apb -max 4000 [get_ports {scan_in[36]}]
 set_input_delay {*}$apb -min 0 [get_ports {scan_in[36]}]
 set_output_delay {*}$apb -max 4000 [get_ports {scan_out[36]}]
