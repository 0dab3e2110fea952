diff --git a/rtl/grebe.sv b/rtl/grebe.sv
index ec750d0..aa70d0a 100644
--- a/rtl/grebe.sv
+++ b/rtl/grebe.sv
@@ -406,6 +406,7 @@ module grebe
   grebe_ordering u_read_ordering (
     .clk(clk),
     .rst_n(read_ordering_reset_n),
+    .scan_en(scan_en),
     .head_bucket(read_head_bucket),
     .head_select(read_head_select),
     .blocked(read_blocked),
@@ -421,6 +422,7 @@ module grebe
   grebe_ordering u_write_ordering (
     .clk(clk),
     .rst_n(write_ordering_reset_n),
+    .scan_en(scan_en),
     .head_bucket(write_head_bucket),
     .head_select(write_head_select),
     .blocked(write_blocked),
@@ -561,6 +563,7 @@ module grebe
     grebe_dispatch u_dispatch (
       .clk(clk),
       .rst_n(dispatch_reset_n[channel]),
+      .scan_en(scan_en),
       .read_valid(read_valid[channel]),
       .read_request(read_request),
       .write_valid(write_valid[channel]),
diff --git a/rtl/top/grebe_dispatch.sv b/rtl/top/grebe_dispatch.sv
index 074dd92..65c6794 100644
--- a/rtl/top/grebe_dispatch.sv
+++ b/rtl/top/grebe_dispatch.sv
@@ -11,6 +11,7 @@ module grebe_dispatch
 ) (
   input  logic                         clk,
   input  logic                         rst_n,
+  input  logic                         scan_en,
 
   // demand requests accepted in this cycle: {map, line, id, bucket, sequence}
   input  logic                         read_valid,
@@ -246,6 +247,8 @@ module grebe_dispatch
       reset_cycles <= reset_cycles + 4'd1;
     end
     if (!rst_n && reset_cycles == 4'd7) reset_seen <= 1'b1;
+    // A scan shift scrambles every register of the block, so the checks wait for the next reset.
+    if (scan_en) reset_seen <= 1'b0;
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/top/grebe_ordering.sv b/rtl/top/grebe_ordering.sv
index 21077a1..b7ee877 100644
--- a/rtl/top/grebe_ordering.sv
+++ b/rtl/top/grebe_ordering.sv
@@ -11,6 +11,7 @@ module grebe_ordering
 ) (
   input  logic                                   clk,
   input  logic                                   rst_n,
+  input  logic                                   scan_en,
 
   // request in the intake register, its bucket also as a one-hot select
   input  logic [BUCKET_BITS-1:0]                 head_bucket,
@@ -126,6 +127,8 @@ module grebe_ordering
       reset_cycles <= reset_cycles + 4'd1;
     end
     if (!rst_n && reset_cycles == 4'd7) reset_seen <= 1'b1;
+    // A scan shift scrambles every register of the block, so the checks wait for the next reset.
+    if (scan_en) reset_seen <= 1'b0;
   end
 
   // every report retires the oldest outstanding request of its bucket, and the flags agree
