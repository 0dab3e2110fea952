diff --git a/rtl/channel/grebe_channel_retired_table.sv b/rtl/channel/grebe_channel_retired_table.sv
index af9551a..6237fe9 100644
--- a/rtl/channel/grebe_channel_retired_table.sv
+++ b/rtl/channel/grebe_channel_retired_table.sv
@@ -11,6 +11,7 @@ module grebe_channel_retired_table
 ) (
   input  logic                       clk,
   input  logic                       rst_n,
+  input  logic                       scan_en,
 
   // broadcast from the top
   input  logic [3:0]                 ord_valid,
@@ -88,6 +89,8 @@ module grebe_channel_retired_table
   for (genvar row = 0; row < ROWS; row++) begin : g_row
     logic                     update;
     logic [SEQUENCE_BITS-1:0] update_value;
+    logic                     row_clk;
+    logic [SEQUENCE_BITS-1:0] value;
 
     always_comb begin
       update = 1'b0;
@@ -98,13 +101,24 @@ module grebe_channel_retired_table
       end
     end
 
-    always_ff @(posedge clk) begin
+    // A bucket retires a line only every few hundred cycles, so each row is
+    // clocked only when a slot names it, and in reset.
+    grebe_clock_gate u_gate (
+      .clk(clk),
+      .enable(update || !rst_n),
+      .test_enable(scan_en),
+      .gated_clk(row_clk)
+    );
+
+    always_ff @(posedge row_clk) begin
       if (!rst_n) begin
-        retired[row] <= '1;
-      end else if (update) begin
-        retired[row] <= update_value;
+        value <= '1;
+      end else begin
+        value <= update_value;
       end
     end
+
+    assign retired[row] = value;
   end
 
   // lookup
diff --git a/rtl/grebe_channel.sv b/rtl/grebe_channel.sv
index 9309aa4..2c7fc4d 100644
--- a/rtl/grebe_channel.sv
+++ b/rtl/grebe_channel.sv
@@ -333,6 +333,7 @@ module grebe_channel
   grebe_channel_retired_table #(.COPIES(4)) u_retired (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .ord_valid(ord_valid),
     .ord_write(ord_write),
     .ord_bucket(ord_bucket),
