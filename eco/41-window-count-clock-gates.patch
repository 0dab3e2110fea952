diff --git a/rtl/channel/grebe_channel_window.sv b/rtl/channel/grebe_channel_window.sv
index 61bf156..43d4802 100644
--- a/rtl/channel/grebe_channel_window.sv
+++ b/rtl/channel/grebe_channel_window.sv
@@ -190,6 +190,9 @@ module grebe_channel_window
     logic [7:0] kept_age;
     logic [7:0] direction_age;
     logic       entry_clk;
+    logic       count_clk;
+    logic [1:0] beat;
+    logic [7:0] age;
 
     assign inserted = insert_here[index];
 
@@ -299,18 +302,36 @@ module grebe_channel_window
       end
     end
 
+    // Beat count and age change only at insertion, at a column grant and on
+    // an age tick below saturation, so they are clocked only then.
+    grebe_clock_gate u_count_gate (
+      .clk(clk),
+      .enable(inserted || column_grant[index] || (age_tick && entry_age[index] != 8'd255)),
+      .test_enable(scan_en),
+      .gated_clk(count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+      if (inserted) begin
+        beat <= '0;
+        age <= '0;
+      end else begin
+        beat <= beat_next;
+        age <= kept_age;
+      end
+    end
+
+    assign entry_beat[index] = beat;
+    assign entry_age[index] = age;
+
     always_ff @(posedge clk) begin
       if (inserted) begin
         entry_eligible[index] <= insert_eligible || insert_prefetch;
         entry_hit[index] <= new_hit;
-        entry_beat[index] <= '0;
-        entry_age[index] <= '0;
         entry_served[index] <= 1'b0;
       end else begin
         entry_eligible[index] <= kept_eligible[index];
         entry_hit[index] <= kept_hit[index];
-        entry_beat[index] <= beat_next;
-        entry_age[index] <= kept_age;
         // A grant made in the other mode is the last of the previous batch.
         entry_served[index] <= !batch_start
                                && (entry_served[index]
