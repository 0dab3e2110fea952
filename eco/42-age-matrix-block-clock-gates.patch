diff --git a/rtl/channel/grebe_channel_age_matrix.sv b/rtl/channel/grebe_channel_age_matrix.sv
index 6f5aa9c..fee9f4f 100644
--- a/rtl/channel/grebe_channel_age_matrix.sv
+++ b/rtl/channel/grebe_channel_age_matrix.sv
@@ -17,21 +17,39 @@ module grebe_channel_age_matrix #(
   output logic [ENTRIES-1:0] ahead [ENTRIES]
 );
 
-  logic matrix_clk;
+  // Clock gates by blocks of eight entries
+  // An insertion changes only the pairs that hold the new entry, so each pair
+  // of blocks has a gate that opens when either block takes an entry.
+  localparam int BLOCK = 8;
+  localparam int BLOCKS = (ENTRIES + BLOCK - 1) / BLOCK;
 
-  grebe_clock_gate u_gate (
-    .clk(clk),
-    .enable(|insert),
-    .test_enable(scan_en),
-    .gated_clk(matrix_clk)
-  );
+  logic [BLOCKS-1:0] block_insert;
+  logic              block_clk [BLOCKS][BLOCKS];
+
+  always_comb begin
+    block_insert = '0;
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      block_insert[entry / BLOCK] = block_insert[entry / BLOCK] || insert[entry];
+    end
+  end
+
+  for (genvar row_block = 0; row_block < BLOCKS; row_block++) begin : g_row_block
+    for (genvar column_block = row_block; column_block < BLOCKS; column_block++) begin : g_column_block
+      grebe_clock_gate u_gate (
+        .clk(clk),
+        .enable(block_insert[row_block] || block_insert[column_block]),
+        .test_enable(scan_en),
+        .gated_clk(block_clk[row_block][column_block])
+      );
+    end
+  end
 
   for (genvar row = 0; row < ENTRIES; row++) begin : g_row
     for (genvar column = 0; column < ENTRIES; column++) begin : g_column
       if (row < column) begin : g_pair
         logic rank;
 
-        always_ff @(posedge matrix_clk) begin
+        always_ff @(posedge block_clk[row / BLOCK][column / BLOCK]) begin
           if (insert[column]) begin
             rank <= !prefetch[row] || insert_prefetch;
           end else if (insert[row]) begin
