--- a/rtl/grebe.sv
+++ b/rtl/grebe.sv
@@ -672,8 +672,14 @@
                                                        report_valid[channel] ? 2'(channel) : 2'd0};
   end
 
-  // the top's own scan chains are stitched in the layout
-  assign scan_out[36:32] = '0;
+  // Scan outputs
+  // Every scan output reads 0 while scan_en is low, so the chain tails never reach the test pins in
+  // functional use. The chains, the top's own included, are stitched in the layout, so here the tails
+  // of the top's chains are 0 and those of the partitions' chains are their scan outputs.
+  logic [36:0] scan_tail;
+
+  assign scan_tail[36:32] = '0;
+  assign scan_out = scan_tail & {37{scan_en}};
 
   // channel partitions, with the PHY ports straight from their outputs
   grebe_channel u_channel0 (
@@ -750,7 +756,7 @@
     .scan_en(scan_en),
     .test_mode(test_mode),
     .scan_in(scan_in[7:0]),
-    .scan_out(scan_out[7:0])
+    .scan_out(scan_tail[7:0])
   );
 
   grebe_channel u_channel1 (
@@ -827,7 +833,7 @@
     .scan_en(scan_en),
     .test_mode(test_mode),
     .scan_in(scan_in[15:8]),
-    .scan_out(scan_out[15:8])
+    .scan_out(scan_tail[15:8])
   );
 
   grebe_channel u_channel2 (
@@ -904,7 +910,7 @@
     .scan_en(scan_en),
     .test_mode(test_mode),
     .scan_in(scan_in[23:16]),
-    .scan_out(scan_out[23:16])
+    .scan_out(scan_tail[23:16])
   );
 
   grebe_channel u_channel3 (
@@ -981,7 +987,7 @@
     .scan_en(scan_en),
     .test_mode(test_mode),
     .scan_in(scan_in[31:24]),
-    .scan_out(scan_out[31:24])
+    .scan_out(scan_tail[31:24])
   );
 
 endmodule
